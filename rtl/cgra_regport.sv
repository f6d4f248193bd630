// Register port and its crossing into the core clock
//
// On reg_clk we hold the address, write flag and write data from the start of a
// request and raise a request level, which the core sees through a synchronizer.
// The core carries the request out once, loads its read data and raises an
// acknowledge level, which comes back through a second synchronizer. Both
// levels return to zero before the next request, a four-phase handshake inside
// as well as at the pins. The held words have no reset, so a reset of either side
// never clears a word under the other. The reg_clk side also sees the core reset,
// through a synchronizer of its own, and takes no acknowledge while the core is in
// reset.
module cgra_regport (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        acknowledged;
  logic [31:0] read_hold;

  // A core reset clears acknowledge, but a level or a pulse that the reset cut
  // short may already be in the synchronizer. We take no acknowledge while the
  // core is in reset, so the request stays up and the core carries it out again
  // once its reset ends. reg_core_rst_n rises two reg_clk edges after rst_n, when
  // the synchronizer holds only what it took after the reset cleared acknowledge.
  assign acknowledged = acknowledge_sync && reg_core_rst_n;

  // request on reg_clk
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!request && !reg_ack) begin
      if (reg_req && !acknowledge_sync)
        request <= 1'b1;
    end else if (request) begin
      if (acknowledged) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (!reg_req && !acknowledge_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // Held request words, loaded whenever the port is idle and reg_req is high. That
  // includes every cycle of a register-port reset, where they take the words that
  // the host holds stable with reg_req. A new request's words can load no earlier
  // than one reg_clk period after the reset dropped the request. The core makes a
  // write with the old words within two clk cycles of the drop. A read that it
  // starts then uses the address for up to four clk cycles after the drop, as long
  // as the reg_clk period, but nothing takes its data, because the dropped request
  // is never acknowledged.
  always_ff @(posedge reg_clk) begin
    if (!request && !reg_ack && reg_req && !acknowledge_sync) begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // read data, taken under the synchronized acknowledge
  always_ff @(posedge reg_clk) begin
    if (request && acknowledged && !access_we)
      reg_rdata <= read_hold;
  end

  cgra_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  cgra_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // acknowledge on clk
  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (access_done)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_done && !access_we)
      read_hold <= access_rdata;
  end

  assign access_valid = request_sync && !acknowledge;

endmodule
