// Input writer: lays the input stream out in blocks over the input buffers
//
// Words from in_data wait in a small holding FIFO. After START we first send
// one block to half 0 of every enabled table-mode feeder, then the stream-mode
// blocks in the order that the block-order queue gives, each into that feeder's
// next half once the feeder has freed it. A word is written in a cycle in which
// its feeder leaves the buffer port alone, and the half closes with the block's
// last word.
module cgra_input_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        active,

  // configuration
  input  logic [3:0]  enable,
  input  logic [3:0]  table_mode,
  input  logic [7:0]  block      [4],
  input  logic [15:0] sample_count [4],

  // stream blocks in order
  input  logic        order_valid,
  input  logic [1:0]  order_feeder,
  input  logic [7:0]  order_length,
  output logic        order_take,

  // input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // feeders and their buffer ports
  input  logic [3:0]  port_busy,
  input  logic [1:0]  closed     [4],
  output logic [3:0]  write,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic [3:0]  close,
  output logic        close_half,
  output logic [7:0]  close_length
);

  // words owed by each feeder in stream mode
  logic [15:0] stream_words [4];

  always_comb begin
    for (int f = 0; f < 4; f++)
      stream_words[f] = 16'(({1'b0, sample_count[f]} + 17'd1) >> 1);
  end

  // total words expected, summed one feeder a cycle after START
  logic [17:0] expected;
  logic [2:0]  sum_index;
  logic        summing;
  logic [15:0] term;

  assign summing = (sum_index != 3'd4);

  always_comb begin
    term = '0;
    for (int f = 0; f < 4; f++) begin
      if ((sum_index == 3'(f)) && enable[f])
        term = table_mode[f] ? {8'd0, block[f]} : stream_words[f];
    end
  end

  // holding FIFO and in_ready
  //
  // An accepted word comes off the expected count one cycle later, so that
  // in_valid only selects between two precomputed in_ready values.
  logic        accept;
  logic        accepted;
  logic        take;
  logic [63:0] hold_head;
  logic        hold_valid;
  logic [1:0]  hold_count;
  logic        more_than_one;
  logic        more_than_none;
  logic        ready_if_accept;
  logic        ready_if_idle;

  assign accept = in_valid && in_ready;
  assign more_than_one = accepted ? (expected > 18'd2) : (expected > 18'd1);
  assign more_than_none = accepted ? (expected > 18'd1) : (expected != 18'd0);
  assign ready_if_accept = (take ? (hold_count != 2'd3) : (hold_count < 2'd2)) && more_than_one;
  assign ready_if_idle = (take || (hold_count != 2'd3)) && more_than_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_index <= 3'd4;
      expected <= '0;
      accepted <= 1'b0;
      in_ready <= 1'b0;
    end else if (start) begin
      sum_index <= 3'd0;
      expected <= '0;
      accepted <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (summing) begin
        sum_index <= sum_index + 3'd1;
        expected <= expected + {2'd0, term};
      end else if (accepted) begin
        expected <= expected - 18'd1;
      end
      accepted <= accept;
      in_ready <= active && !summing && (accept ? ready_if_accept : ready_if_idle);
    end
  end

  cgra_fifo #(
    .WIDTH (64),
    .DEPTH (3)
  ) u_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (start),
    .push       (accept),
    .push_data  (in_data),
    .pop        (take),
    .head       (hold_head),
    .head_valid (hold_valid),
    .count      (hold_count)
  );

  // block schedule
  logic        in_block;
  logic        stream_phase;
  logic [1:0]  scan;
  logic [1:0]  current;
  logic        half;
  logic [6:0]  word;
  logic [7:0]  length;
  logic [3:0]  next_half;
  logic [3:0]  table_candidates;
  logic        table_found;
  logic [1:0]  table_chosen;
  logic        found;
  logic [1:0]  chosen;

  always_comb begin
    for (int f = 0; f < 4; f++)
      table_candidates[f] = enable[f] && table_mode[f] && (2'(f) >= scan);
  end

  // first table-mode feeder at or after scan
  always_comb begin
    table_found = 1'b0;
    table_chosen = scan;
    for (int f = 3; f >= 0; f--) begin
      if (table_candidates[f]) begin
        table_found = 1'b1;
        table_chosen = 2'(f);
      end
    end
  end

  assign found = stream_phase ? order_valid : table_found;
  assign chosen = stream_phase ? order_feeder : table_chosen;
  assign order_take = active && !in_block && stream_phase;

  logic        half_free;
  logic        last_word;

  assign half_free = !closed[current][half];
  assign take = active && in_block && hold_valid && half_free && !port_busy[current];
  assign last_word = ({1'b0, word} + 8'd1 == length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      stream_phase <= 1'b0;
      scan <= '0;
      next_half <= '0;
    end else if (start) begin
      in_block <= 1'b0;
      stream_phase <= 1'b0;
      scan <= '0;
      next_half <= '0;
    end else if (!in_block) begin
      if (active) begin
        if (found) begin
          in_block <= 1'b1;
          scan <= chosen + 2'd1;
        end else if (!stream_phase) begin
          stream_phase <= 1'b1;
        end
      end
    end else if (take && last_word) begin
      in_block <= 1'b0;
      if (stream_phase)
        next_half[current] <= !half;
      if (!stream_phase && (current == 2'd3))
        stream_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_block && found) begin
      current <= chosen;
      half <= stream_phase && next_half[chosen];
      word <= '0;
      length <= stream_phase ? order_length : block[chosen];
    end else if (take) begin
      word <= word + 7'd1;
    end
  end

  // buffer writes
  always_ff @(posedge clk) begin
    if (take)
      write_data <= hold_head;
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      write[f] = take && (current == 2'(f));
      close[f] = take && last_word && (current == 2'(f));
    end
  end

  assign write_addr = {half, word};
  assign close_half = half;
  assign close_length = length;

endmodule
