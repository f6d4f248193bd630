// gaspeite-cgra top: eight tiles on a spine with feeders, central file and buffers
module cgra_top
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int SW = $clog2(CTX_DEPTH);

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;
  logic tile_rst_n;

  cgra_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cgra_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // the core reset as the register port sees it
  cgra_reset_sync u_port_core_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_core_rst_n)
  );

  // The tiles, the loader, the spine context and the feeders each take the reset
  // through a register of their own beside them, one edge after the rest of the core. These copies and the
  // ones below carry keep, because synthesis would otherwise merge every copy
  // of one signal into a single register and undo the duplication.
  logic loader_rst_n;
  logic spine_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    loader_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    spine_rst_n <= core_rst_n;
  end

  // register port
  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  cgra_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .reg_core_rst_n (port_core_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // control and status
  logic        running;
  logic        start;
  logic        kernel_end;
  logic [4:0]  ii;
  logic [15:0] count;
  logic [3:0]  stages;
  logic        load;
  logic        load_end;
  logic [7:0]  load_row;
  logic [4:0]  load_slot;
  logic [9:0]  load_words;
  logic [31:0] load_mask;
  logic [3:0]  feed_enable;
  logic [3:0]  feed_table;
  logic [7:0]  feed_block  [4];
  logic [15:0] feed_count  [4];
  logic [7:0]  feed_base   [4];
  logic [7:0]  feed_stride [4];
  logic [8:0]  feed_wrap   [4];
  logic        cf_we;
  logic [31:0] cf_rdata;
  logic        cf_collision;
  logic        spine_we;
  logic [31:0] spine_rdata;
  logic        host_image_ce;
  logic        host_image_we;
  logic [7:0]  host_image_row;
  logic [63:0] host_image_wdata;
  logic [63:0] image_rdata;

  cgra_control u_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .running      (running),
    .start        (start),
    .kernel_end   (kernel_end),
    .ii           (ii),
    .count        (count),
    .stages       (stages),
    .load         (load),
    .load_end     (load_end),
    .load_row     (load_row),
    .load_slot    (load_slot),
    .load_words   (load_words),
    .load_mask    (load_mask),
    .feed_enable  (feed_enable),
    .feed_block   (feed_block),
    .feed_count   (feed_count),
    .feed_base    (feed_base),
    .feed_stride  (feed_stride),
    .feed_wrap    (feed_wrap),
    .cf_we        (cf_we),
    .cf_rdata     (cf_rdata),
    .cf_collision (cf_collision),
    .spine_we     (spine_we),
    .spine_rdata  (spine_rdata),
    .image_ce     (host_image_ce),
    .image_we     (host_image_we),
    .image_row    (host_image_row),
    .image_wdata  (host_image_wdata),
    .image_rdata  (image_rdata)
  );

  // START and RUNNING on their way to the die's ends
  //
  // They leave the control through a staging register and are copied once more
  // at every feeder and at the input writer, with the feeder registers, so no
  // decode shares a cycle with the wire across the die. The sequencer takes
  // START two edges late as well, so its first slot still waits for the
  // feeders' stall conditions of the new kernel.
  logic start_staged;
  logic running_staged;
  logic sequencer_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_staged <= 1'b0;
      running_staged <= 1'b0;
    end else begin
      start_staged <= start;
      running_staged <= running;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sequencer_start <= start_staged;
  end

  // context loader and image
  logic        image_ce;
  logic        image_we;
  logic [7:0]  image_addr;
  logic [63:0] image_wdata;
  logic [31:0] ctx_we;
  logic [4:0]  ctx_slot;
  logic [31:0] ctx_data;

  cgra_loader u_loader (
    .clk         (clk),
    .rst_n       (loader_rst_n),
    .load        (load),
    .load_row    (load_row),
    .load_slot   (load_slot),
    .load_words  (load_words),
    .load_mask   (load_mask),
    .load_end    (load_end),
    .host_ce     (host_image_ce),
    .host_we     (host_image_we),
    .host_row    (host_image_row),
    .host_wdata  (host_image_wdata),
    .image_ce    (image_ce),
    .image_we    (image_we),
    .image_addr  (image_addr),
    .image_wdata (image_wdata),
    .image_rdata (image_rdata),
    .ctx_we      (ctx_we),
    .ctx_slot    (ctx_slot),
    .ctx_data    (ctx_data)
  );

  cgra_sram_256x64 u_image (
    .clk   (clk),
    .ce    (image_ce),
    .we    (image_we),
    .addr  (image_addr),
    .wdata (image_wdata),
    .rdata (image_rdata)
  );

  // spine context and sequencer
  logic [CTX_DEPTH-1:0] slot_select;
  logic [127:0]         slot_words;
  logic [CTX_DEPTH-1:0] order_select [2];
  logic [15:0]          order_pops   [2];
  logic                 flush;
  logic                 flush_done;
  logic                 stall_condition;
  logic                 stall;
  logic                 advance;
  logic                 run;
  logic [3:0]           read_enable;
  logic [3:0]           read_entry  [4];
  logic [3:0]           pop_next;
  logic [3:0]           write_enable;
  logic [2:0]           write_tile  [4];
  logic [3:0]           write_entry [4];
  logic                 out_enable;
  logic [2:0]           out_tile;

  cgra_spine_context u_spine_context (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .host_we      (spine_we),
    .host_slot    (access_addr[2 +: SW]),
    .host_word    (access_addr[1:0]),
    .host_wdata   (access_wdata),
    .host_rdata   (spine_rdata),
    .slot_select  (slot_select),
    .slot_words   (slot_words),
    .order_select (order_select),
    .order_pops   (order_pops)
  );

  cgra_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (sequencer_start),
    .ii              (ii),
    .count           (count),
    .stages          (stages),
    .flush           (flush),
    .flush_done      (flush_done),
    .kernel_end      (kernel_end),
    .stall_condition (stall_condition),
    .stall           (stall),
    .advance         (advance),
    .run             (run),
    .slot_select     (slot_select),
    .slot_words      (slot_words),
    .read_enable     (read_enable),
    .read_entry      (read_entry),
    .pop_next        (pop_next),
    .write_enable    (write_enable),
    .write_tile      (write_tile),
    .write_entry     (write_entry),
    .out_enable      (out_enable),
    .out_tile        (out_tile)
  );

  // feeders and input buffers
  logic [127:0] spine_feed;
  logic [3:0]   feed_low;
  logic [3:0]   port_busy;
  logic [1:0]   closed       [4];
  logic [3:0]   write;
  logic [7:0]   write_addr;
  logic [63:0]  write_data;
  logic [3:0]   close;
  logic         close_half;
  logic [7:0]   close_length;

  for (genvar f = 0; f < 4; f++) begin : gen_feed
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_rdata;

    assign feed_table[f] = (feed_wrap[f] != 9'd0);

    // local copies of the reset, the commands and the feeder registers
    logic        local_rst_n;
    logic        local_start;
    logic        local_active;
    logic        local_enable;
    logic [15:0] local_count;
    logic [7:0]  local_base;
    logic [7:0]  local_stride;
    logic [8:0]  local_wrap;

    (* keep *)
    always_ff @(posedge clk) begin
      local_rst_n <= core_rst_n;
      local_start <= start_staged;
      local_active <= running_staged;
      local_enable <= feed_enable[f];
      local_count <= feed_count[f];
      local_base <= feed_base[f];
      local_stride <= feed_stride[f];
      local_wrap <= feed_wrap[f];
    end

    // Stage-B pop register, kept here beside the FIFO. It takes its own copy
    // of the sequencer's delayed stall, so it freezes on the same edges as the
    // spine pipeline and the FIFO head changes exactly when it did with the
    // register in the sequencer.
    logic local_stall;
    logic pop_staged;
    logic pop;

    (* keep *)
    always_ff @(posedge clk) begin
      local_stall <= stall;
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        pop_staged <= 1'b0;
      else if (!local_stall)
        pop_staged <= pop_next[f];
    end

    assign pop = !local_stall && pop_staged;

    cgra_feeder u_feeder (
      .clk          (clk),
      .rst_n        (local_rst_n),
      .scan_en      (scan_en),
      .start        (local_start),
      .active       (local_active),
      .enable       (local_enable),
      .sample_count (local_count),
      .base         (local_base),
      .stride       (local_stride),
      .wrap         (local_wrap),
      .pop          (pop),
      .head         (spine_feed[32*f +: 32]),
      .low          (feed_low[f]),
      .port_busy    (port_busy[f]),
      .write        (write[f]),
      .write_addr   (write_addr),
      .close        (close[f]),
      .close_half   (close_half),
      .close_length (close_length),
      .closed       (closed[f]),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_rdata   (sram_rdata)
    );

    cgra_sram_256x64 u_input (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (write_data),
      .rdata (sram_rdata)
    );
  end

  // The input writer keeps the core reset itself, because in_ready must fall
  // at the first edge of a reset.
  logic        writer_start;
  logic        writer_active;
  logic [3:0]  writer_enable;
  logic [3:0]  writer_table;
  logic [7:0]  writer_block [4];
  logic [15:0] writer_count [4];

  (* keep *)
  always_ff @(posedge clk) begin
    writer_start <= start_staged;
    writer_active <= running_staged;
    writer_enable <= feed_enable;
    writer_table <= feed_table;
    writer_block <= feed_block;
    writer_count <= feed_count;
  end

  // stream blocks in the order in which the kernel's pops call for them
  logic       order_valid;
  logic [1:0] order_feeder;
  logic [7:0] order_length;
  logic       order_take;

  cgra_block_order u_block_order (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (writer_start),
    .stream       (writer_enable & ~writer_table),
    .block        (writer_block),
    .sample_count (writer_count),
    .ii           (ii),
    .count        (count),
    .stages       (stages),
    .slot_select  (order_select),
    .slot_pops    (order_pops),
    .head_valid   (order_valid),
    .head_feeder  (order_feeder),
    .head_length  (order_length),
    .take         (order_take)
  );

  cgra_input_writer u_input_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (writer_start),
    .active       (writer_active),
    .enable       (writer_enable),
    .table_mode   (writer_table),
    .block        (writer_block),
    .sample_count (writer_count),
    .order_valid  (order_valid),
    .order_feeder (order_feeder),
    .order_length (order_length),
    .order_take   (order_take),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .port_busy    (port_busy),
    .closed       (closed),
    .write        (write),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .close        (close),
    .close_half   (close_half),
    .close_length (close_length)
  );

  // central file
  logic [127:0] spine_cf;
  logic [31:0]  spine_out       [TILES];
  logic [TILES-1:0] spine_out_valid;

  cgra_central_file u_central_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .host_we         (cf_we),
    .host_entry      (access_addr[3:0]),
    .host_wdata      (access_wdata),
    .host_rdata      (cf_rdata),
    .read_enable     (read_enable),
    .read_entry      (read_entry),
    .spine_cf        (spine_cf),
    .write_enable    (write_enable),
    .write_tile      (write_tile),
    .write_entry     (write_entry),
    .spine_out       (spine_out),
    .spine_out_valid (spine_out_valid),
    .collision       (cf_collision)
  );

  // output assembler and buffers
  logic        output_full;
  logic [1:0]  out_sram_ce;
  logic [1:0]  out_sram_we;
  logic [7:0]  out_sram_addr  [2];
  logic [63:0] out_sram_wdata;
  logic [63:0] out_sram_rdata [2];

  cgra_output u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .out_enable      (out_enable),
    .out_tile        (out_tile),
    .spine_out       (spine_out),
    .spine_out_valid (spine_out_valid),
    .flush           (flush),
    .flush_done      (flush_done),
    .full            (output_full),
    .sram_ce         (out_sram_ce),
    .sram_we         (out_sram_we),
    .sram_addr       (out_sram_addr),
    .sram_wdata      (out_sram_wdata),
    .sram_rdata      (out_sram_rdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data)
  );

  cgra_sram_256x64 u_output0 (
    .clk   (clk),
    .ce    (out_sram_ce[0]),
    .we    (out_sram_we[0]),
    .addr  (out_sram_addr[0]),
    .wdata (out_sram_wdata),
    .rdata (out_sram_rdata[0])
  );

  cgra_sram_256x64 u_output1 (
    .clk   (clk),
    .ce    (out_sram_ce[1]),
    .we    (out_sram_we[1]),
    .addr  (out_sram_addr[1]),
    .wdata (out_sram_wdata),
    .rdata (out_sram_rdata[1])
  );

  // stall
  assign stall_condition = (|feed_low) || output_full;

  // tiles, joined in a ring by their lanes
  logic [31:0] west_out   [TILES];
  logic [31:0] east_out   [TILES];
  logic [3:0]  scan_chain [TILES];

  cgra_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_chain[0]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[3:0]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[0]),
    .spine_out_valid (spine_out_valid[0]),
    .west_in         (east_out[1]),
    .west_out        (west_out[0]),
    .east_in         (east_out[7]),
    .east_out        (east_out[0])
  );

  cgra_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[7:4]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[1]),
    .spine_out_valid (spine_out_valid[1]),
    .west_in         (east_out[2]),
    .west_out        (west_out[1]),
    .east_in         (west_out[0]),
    .east_out        (east_out[1])
  );

  cgra_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[11:8]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[2]),
    .spine_out_valid (spine_out_valid[2]),
    .west_in         (east_out[3]),
    .west_out        (west_out[2]),
    .east_in         (west_out[1]),
    .east_out        (east_out[2])
  );

  cgra_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[15:12]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[3]),
    .spine_out_valid (spine_out_valid[3]),
    .west_in         (west_out[4]),
    .west_out        (west_out[3]),
    .east_in         (west_out[2]),
    .east_out        (east_out[3])
  );

  cgra_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[19:16]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[4]),
    .spine_out_valid (spine_out_valid[4]),
    .west_in         (west_out[3]),
    .west_out        (west_out[4]),
    .east_in         (west_out[5]),
    .east_out        (east_out[4])
  );

  cgra_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[4]),
    .scan_out        (scan_chain[5]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[23:20]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[5]),
    .spine_out_valid (spine_out_valid[5]),
    .west_in         (east_out[4]),
    .west_out        (west_out[5]),
    .east_in         (west_out[6]),
    .east_out        (east_out[5])
  );

  cgra_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[5]),
    .scan_out        (scan_chain[6]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[27:24]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[6]),
    .spine_out_valid (spine_out_valid[6]),
    .west_in         (east_out[5]),
    .west_out        (west_out[6]),
    .east_in         (west_out[7]),
    .east_out        (east_out[6])
  );

  cgra_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[6]),
    .scan_out        (scan_chain[7]),
    .run             (run),
    .stall           (stall),
    .ctx_we          (ctx_we[31:28]),
    .ctx_slot        (ctx_slot),
    .ctx_data        (ctx_data),
    .ctx_ii          (ii),
    .ctx_count       (count),
    .spine_feed      (spine_feed),
    .spine_cf        (spine_cf),
    .spine_out       (spine_out[7]),
    .spine_out_valid (spine_out_valid[7]),
    .west_in         (east_out[6]),
    .west_out        (west_out[7]),
    .east_in         (east_out[0]),
    .east_out        (east_out[7])
  );

  // Each chain passes through the tiles in order. The top's own scan segment
  // is stitched in after u_tile7 when scan is inserted, so in RTL the chain
  // ends here.
  assign scan_out = scan_chain[7];

endmodule
