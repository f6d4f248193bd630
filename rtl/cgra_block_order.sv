// Block order of the stream feeders: replays the kernel's pop schedule from START
//
// We walk the kernel's positions (k, t) in order and keep, for each stream feeder,
// the pops still to come before its next block is due (m - 2 less the pops so far).
// Due blocks enter a two-entry queue for the input writer, lowest feeder first, and
// the walk passes a position only when nothing is due there, counting every FIFO as
// popped at each position past the last. We read the pop fields of two slots a
// cycle and pass two positions when nothing falls due at the first, so the walk
// runs ahead of the array and the writer learns each block well before it is needed.
module cgra_block_order
  import cgra_pkg::*;
#(
  localparam int SW = $clog2(CTX_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,

  // configuration
  input  logic [3:0]           stream,
  input  logic [7:0]           block        [4],
  input  logic [15:0]          sample_count [4],
  input  logic [4:0]           ii,
  input  logic [15:0]          count,
  input  logic [3:0]           stages,

  // pop fields of two spine slots
  output logic [CTX_DEPTH-1:0] slot_select  [2],
  input  logic [15:0]          slot_pops    [2],

  // order queue, head first
  output logic                 head_valid,
  output logic [1:0]           head_feeder,
  output logic [7:0]           head_length,
  input  logic                 take
);

  // slots of the walk's position (a), the next one (b) and the two after
  logic [SW-1:0] slot_a;
  logic [SW-1:0] slot_b;
  logic [SW-1:0] slot_c;
  logic [SW-1:0] slot_d;
  logic          wrap_a;
  logic          wrap_b;
  logic          wrap_c;

  assign wrap_a = (5'(slot_a) == ii - 5'd1);
  assign wrap_b = (5'(slot_b) == ii - 5'd1);
  assign slot_c = wrap_b ? '0 : slot_b + SW'(1);
  assign wrap_c = (5'(slot_c) == ii - 5'd1);
  assign slot_d = wrap_c ? '0 : slot_c + SW'(1);

  always_comb begin
    for (int s = 0; s < CTX_DEPTH; s++) begin
      slot_select[0][s] = (slot_a == SW'(s));
      slot_select[1][s] = (slot_b == SW'(s));
    end
  end

  // stage valid at positions a, b and c
  //
  // first_left is N - 1 - k, held at 0 from the last loop iteration on. With S
  // stages, no stage below S is valid in the kernel iteration after the last one,
  // which marks the end.
  logic        in_kernel;
  logic [7:0]  valid_a;
  logic [7:0]  valid_b;
  logic [7:0]  valid_c;
  logic [7:0]  valid_after_a;
  logic [7:0]  valid_after_b;
  logic [7:0]  stage_mask;
  logic [15:0] first_left;
  logic [1:0]  iterations;
  logic [16:0] first_next;
  logic        end_b;
  logic        end_c;

  always_comb begin
    for (int s = 0; s < 8; s++)
      stage_mask[s] = (4'(s) < stages);
  end

  assign valid_after_a = {valid_a[6:0], first_left != 16'd0};
  assign valid_b = wrap_a ? valid_after_a : valid_a;
  assign end_b = wrap_a && ((valid_after_a & stage_mask) == 8'd0);

  assign valid_after_b = {valid_b[6:0], wrap_a ? (first_left > 16'd1) : (first_left != 16'd0)};
  assign valid_c = wrap_b ? valid_after_b : valid_b;
  assign end_c = end_b || (wrap_b && ((valid_after_b & stage_mask) == 8'd0));

  // pops at positions a and b
  logic [3:0] pop_a;
  logic [3:0] pop_b;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      pop_a[f] = !in_kernel || (slot_pops[0][4*f+3] && valid_a[slot_pops[0][4*f +: 3]]);
      pop_b[f] = !in_kernel || (!end_b && slot_pops[1][4*f+3] && valid_b[slot_pops[1][4*f +: 3]]);
    end
  end

  // feeders that are due, and the lowest of them
  //
  // The counts load at START and have no reset, so nothing counts as active
  // before the first START.
  logic              started;
  logic signed [9:0] until_due    [4];
  logic [15:0]       samples_left [4];
  logic [3:0]        active;
  logic [3:0]        due;
  logic [3:0]        close;
  logic [1:0]        pick;
  logic [1:0]        queued;
  logic              issue;
  logic              advance;
  logic              double;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      active[f] = started && (samples_left[f] != 16'd0);
      due[f] = active[f] && (until_due[f] <= 10'sd0);
      close[f] = active[f] && (until_due[f] == 10'sd1);
    end
    pick = 2'd0;
    for (int f = 3; f >= 0; f--) begin
      if (due[f])
        pick = 2'(f);
    end
  end

  assign issue = (|due) && (queued != 2'd2);
  assign advance = (|active) && !(|due);
  assign double = !(|(pop_a & close));

  // The last block of a feeder takes the words that are left, rounded up.
  logic [15:0] samples_picked;
  logic [8:0]  block_samples;
  logic        last_block;
  logic [7:0]  length;

  assign samples_picked = samples_left[pick];
  assign block_samples = {block[pick], 1'b0};
  assign last_block = (samples_picked <= {7'd0, block_samples});
  assign length = last_block ? 8'((samples_picked[8:0] + 9'd1) >> 1) : block[pick];

  // walk
  assign iterations = 2'(wrap_a) + 2'(double && wrap_b);
  assign first_next = {1'b0, first_left} - {15'd0, iterations};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_kernel <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
      in_kernel <= 1'b1;
    end else if (advance && in_kernel) begin
      in_kernel <= double ? !end_c : !end_b;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_a <= '0;
      slot_b <= (ii == 5'd1) ? '0 : SW'(1);
      valid_a <= 8'd1;
      first_left <= count - 16'd1;
    end else if (advance && in_kernel) begin
      slot_a <= double ? slot_c : slot_b;
      slot_b <= double ? slot_d : slot_c;
      valid_a <= double ? valid_c : valid_b;
      first_left <= first_next[16] ? 16'd0 : first_next[15:0];
    end
  end

  logic [9:0] step [4];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (issue)
        step[f] = (pick == 2'(f)) ? {1'b0, block[f], 1'b0} : 10'd0;
      else if (advance)
        step[f] = -10'(pop_a[f]) - 10'(double && pop_b[f]);
      else
        step[f] = 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (start) begin
        until_due[f] <= -10'sd2;
        samples_left[f] <= stream[f] ? sample_count[f] : 16'd0;
      end else begin
        until_due[f] <= until_due[f] + $signed(step[f]);
        if (issue && (pick == 2'(f)))
          samples_left[f] <= last_block ? 16'd0 : samples_picked - {7'd0, block_samples};
      end
    end
  end

  // order queue
  logic [1:0] entry_feeder [2];
  logic [7:0] entry_length [2];

  assign head_valid = (queued != 2'd0);
  assign head_feeder = entry_feeder[0];
  assign head_length = entry_length[0];

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      queued <= 2'd0;
    else
      queued <= queued + 2'(issue) - 2'(take && head_valid);
  end

  always_ff @(posedge clk) begin
    if (take && head_valid) begin
      entry_feeder[0] <= entry_feeder[1];
      entry_length[0] <= entry_length[1];
    end
    if (issue) begin
      if ((queued == 2'd0) || ((queued == 2'd1) && take)) begin
        entry_feeder[0] <= pick;
        entry_length[0] <= length;
      end else begin
        entry_feeder[1] <= pick;
        entry_length[1] <= length;
      end
    end
  end

endmodule
