// Port protocol assertions that hold in every run
`timescale 1ns/1ps
module cgra_tb_checks (
  input logic clk,
  input logic reg_clk,
  input logic rst_n,
  input logic reg_rst_n,
  input logic enable,
  input logic reg_req,
  input logic reg_we,
  input logic reg_ack,
  input logic [31:0] reg_rdata,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready,
  input logic [63:0] out_data
);

  // Every check looks at the values just before a rising edge. A reset is
  // asserted asynchronously, so one edge is allowed for it to reach the port,
  // and the two synchronizer edges after its release are still reset.

  // core side history
  logic core_reset_seen;
  int core_low_edges;
  int core_edges_out;
  logic out_waiting;
  logic [63:0] out_held;

  // register side history
  logic reg_reset_seen;
  int reg_low_edges;
  int reg_edges_out;
  int core_reset_recent;
  logic req_before;
  logic ack_before;
  logic read_open;
  logic rdata_known;
  logic [31:0] rdata_held;

  initial begin
    stopped = 1'b0;
    core_reset_seen = 1'b0;
    core_low_edges = 0;
    core_edges_out = 2;
    out_waiting = 1'b0;
    out_held = 64'd0;
    reg_reset_seen = 1'b0;
    reg_low_edges = 0;
    reg_edges_out = 2;
    core_reset_recent = 0;
    req_before = 1'b0;
    ack_before = 1'b0;
    read_open = 1'b0;
    rdata_known = 1'b0;
    rdata_held = 32'd0;
  end

  logic stopped;

  task automatic stop(string message);
    if (!stopped)
      $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    stopped = 1'b1;
    $finish;
  endtask

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  always @(negedge reg_rst_n)
    reg_reset_seen = 1'b1;

  always @(negedge rst_n)
    core_reset_recent = 6;

  always @(posedge reg_req)
    if (!reg_we)
      read_open = 1'b1;

  // streams
  always @(posedge clk) begin
    if (enable) begin
      known_stream: assert (!$isunknown({in_ready, out_valid}))
        else stop("in_ready or out_valid unknown");

      if (out_waiting && !core_reset_seen) begin
        out_held_stable: assert (out_valid && out_data == out_held)
          else stop($sformatf("out_valid %b, out_data 0x%016h changed from 0x%016h before out_ready",
                              out_valid, out_data, out_held));
      end

      if ((!rst_n && core_low_edges > 0) || (rst_n && core_edges_out < 2)) begin
        stream_quiet_in_reset: assert (!in_ready && !out_valid)
          else stop($sformatf("in_ready %b, out_valid %b while the core is in reset", in_ready, out_valid));
      end
    end

    out_waiting = out_valid && !out_ready && rst_n;
    out_held = out_data;
    core_reset_seen = !rst_n;
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_edges_out = 0;
    end else begin
      core_low_edges = 0;
      if (core_edges_out < 2)
        core_edges_out = core_edges_out + 1;
    end
  end

  // register port
  always @(posedge reg_clk) begin
    if (enable) begin
      known_ack: assert (!$isunknown(reg_ack))
        else stop("reg_ack unknown");

      if ((!reg_rst_n && reg_low_edges > 0) || (reg_rst_n && reg_edges_out < 2)) begin
        ack_quiet_in_reset: assert (!reg_ack)
          else stop("reg_ack high while the register port is in reset");
      end

      // a register-port reset may have dropped the request just after the rise
      if (reg_ack && !ack_before) begin
        ack_after_request: assert (req_before && (reg_req || !reg_rst_n || reg_reset_seen))
          else stop("reg_ack rose without a raised reg_req");
      end

      // Either reset may drop an acknowledge early. A core reset reaches reg_ack
      // through the acknowledge synchronizer, so it is excused for six edges.
      if (!reg_ack && ack_before && reg_rst_n && !reg_reset_seen && core_reset_recent == 0) begin
        ack_after_release: assert (!req_before)
          else stop("reg_ack fell while reg_req was still high");
      end

      if (rdata_known && !read_open) begin
        rdata_held_between_reads: assert (reg_rdata == rdata_held)
          else stop($sformatf("reg_rdata changed from 0x%08h to 0x%08h with no read in progress",
                              rdata_held, reg_rdata));
      end
    end

    // read data may change only between the rise of a read request and its acknowledge
    if (!reg_rst_n || reg_reset_seen) begin
      if (read_open)
        rdata_known = 1'b0;
      read_open = 1'b0;
    end else if (read_open && reg_ack) begin
      read_open = 1'b0;
      rdata_known = 1'b1;
      rdata_held = reg_rdata;
    end

    req_before = reg_req;
    ack_before = reg_ack;
    reg_reset_seen = !reg_rst_n;
    if (!reg_rst_n) begin
      reg_low_edges = reg_low_edges + 1;
      reg_edges_out = 0;
    end else begin
      reg_low_edges = 0;
      if (reg_edges_out < 2)
        reg_edges_out = reg_edges_out + 1;
    end
    if (!rst_n)
      core_reset_recent = 6;
    else if (core_reset_recent > 0)
      core_reset_recent = core_reset_recent - 1;
  end

  // No register request is acknowledged while the core is in reset. The first
  // reg_clk edge after rst_n falls may still raise reg_ack; from the second edge
  // until the core reset ends, two clk edges after rst_n rises, none may.
  // Read data is held until the next read completes, so it changes only at the
  // edge at which a read's acknowledge rises. The edge at which a register-port
  // reset drops a request is left out.
  logic core_resetting;
  int core_reset_reg_edges;
  logic ack_barred;
  logic ack_last;
  logic [31:0] rdata_last;
  logic port_reset_edge;

  initial begin
    core_reset_reg_edges = 0;
    ack_barred = 1'b0;
    ack_last = 1'b0;
    rdata_last = 32'd0;
    port_reset_edge = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (enable && ack_barred) begin
      no_ack_in_core_reset: assert (!reg_ack || ack_last)
        else stop("reg_ack rose while the core was in reset");
    end

    if (enable && !port_reset_edge) begin
      rdata_with_ack: assert (reg_rdata === rdata_last || (reg_ack && !ack_last))
        else stop($sformatf("reg_rdata changed from 0x%08h to 0x%08h without a rising reg_ack",
                            rdata_last, reg_rdata));
    end

    core_resetting = !rst_n || core_edges_out < 2;
    if (core_resetting)
      core_reset_reg_edges = core_reset_reg_edges + 1;
    else
      core_reset_reg_edges = 0;
    ack_barred = core_resetting && core_reset_reg_edges >= 2;
    ack_last = reg_ack;
    rdata_last = reg_rdata;
    port_reset_edge = !reg_rst_n;
  end

endmodule
