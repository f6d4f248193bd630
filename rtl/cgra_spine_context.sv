// Spine context store, CTX_DEPTH slots of four words
//
// Only the defined fields are stored and the undefined bits read 0. Word 0
// holds the four central-file reads, words 1 and 2 two central-file writes
// each, and word 3 the pops and the output write. Each word has its own clock
// gate, which also opens during reset so that the words clear, and every read
// port is a one-hot AND-OR select. Two more ports give the block order the pop
// fields of two slots.
module cgra_spine_context
  import cgra_pkg::*;
#(
  localparam int SW = $clog2(CTX_DEPTH)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // register port
  input  logic          host_we,
  input  logic [SW-1:0] host_slot,
  input  logic [1:0]    host_word,
  input  logic [31:0]   host_wdata,
  output logic [31:0]   host_rdata,

  // sequencer
  input  logic [CTX_DEPTH-1:0] slot_select,
  output logic [127:0]  slot_words,

  // block order
  input  logic [CTX_DEPTH-1:0] order_select [2],
  output logic [15:0]   order_pops   [2]
);

  // stored fields of one slot: reads, two write words, pops
  localparam int BITS = 32 + 22 + 22 + 23;

  logic [BITS-1:0] store [CTX_DEPTH];
  logic [31:0]     data;

  assign data = rst_n ? host_wdata : 32'd0;

  for (genvar s = 0; s < CTX_DEPTH; s++) begin : gen_slot
    logic [3:0]  word_clk;
    logic [31:0] reads;
    logic [21:0] writes_low;
    logic [21:0] writes_high;
    logic [22:0] pops;

    for (genvar w = 0; w < 4; w++) begin : gen_word
      cgra_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || (host_we && (host_slot == SW'(s)) && (host_word == 2'(w)))),
        .scan_en   (scan_en),
        .gated_clk (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      reads <= data;
    end

    always_ff @(posedge word_clk[1]) begin
      writes_low <= {data[26:16], data[10:0]};
    end

    always_ff @(posedge word_clk[2]) begin
      writes_high <= {data[26:16], data[10:0]};
    end

    always_ff @(posedge word_clk[3]) begin
      pops <= data[22:0];
    end

    assign store[s] = {pops, writes_high, writes_low, reads};
  end

  // one-hot reads
  logic [BITS-1:0] host_fields;
  logic [BITS-1:0] slot_fields;

  always_comb begin
    host_fields = '0;
    slot_fields = '0;
    for (int s = 0; s < CTX_DEPTH; s++) begin
      host_fields = host_fields | ({BITS{host_slot == SW'(s)}} & store[s]);
      slot_fields = slot_fields | ({BITS{slot_select[s]}} & store[s]);
    end
  end

  // pop fields, word 3 bits [15:0]
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      order_pops[p] = '0;
      for (int s = 0; s < CTX_DEPTH; s++)
        order_pops[p] = order_pops[p] | ({16{order_select[p][s]}} & store[s][91:76]);
    end
  end

  always_comb begin
    case (host_word)
      2'd0:
        host_rdata = host_fields[31:0];
      2'd1:
        host_rdata = {5'd0, host_fields[53:43], 5'd0, host_fields[42:32]};
      2'd2:
        host_rdata = {5'd0, host_fields[75:65], 5'd0, host_fields[64:54]};
      default:
        host_rdata = {9'd0, host_fields[98:76]};
    endcase
  end

  assign slot_words = {9'd0, slot_fields[98:76],
                       5'd0, slot_fields[75:65], 5'd0, slot_fields[64:54],
                       5'd0, slot_fields[53:43], 5'd0, slot_fields[42:32],
                       slot_fields[31:0]};

endmodule
