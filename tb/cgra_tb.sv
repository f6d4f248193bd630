// Self-checking top-level testbench, driven by a command script per case
`timescale 1ns/1ps

module cgra_tb;

  localparam int SCRIPT_MAX = 65536;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_REG_POLL = 8'h03;
  localparam logic [7:0] OP_IN_WORD = 8'h04;
  localparam logic [7:0] OP_OUT_WORD = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_IN_MODE = 8'h08;
  localparam logic [7:0] OP_OUT_MODE = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_REG_RESET = 8'h0B;
  localparam logic [7:0] OP_REG_WRITE_ASYNC = 8'h0C;
  localparam logic [7:0] OP_REG_READ_ASYNC = 8'h0D;
  localparam logic [7:0] OP_REG_WAIT = 8'h0E;
  localparam logic [7:0] OP_WAIT_OUT_COUNT = 8'h0F;
  localparam logic [7:0] OP_MARK = 8'h10;
  localparam logic [7:0] OP_FIGURE = 8'h11;
  localparam logic [7:0] OP_EXPECT_IN_READY = 8'h12;
  localparam logic [7:0] OP_REG_WRITE_FIRST = 8'h13;
  localparam logic [7:0] OP_IN_DROP = 8'h14;

  // Bench outputs change this long after the clock edge, so that no zero-delay
  // model can see them race with its own flops at that edge. It is kept below
  // the reset offsets that the cases use, so that a request raised at an edge is
  // up before a reset asserted a little after that edge.
  localparam int CLK_DRIVE_PS = 20;
  localparam int REG_DRIVE_PS = 20;

  // reg_clk is 4.069 ns and starts at a phase that has nothing to do with clk
  localparam int REG_HIGH_PS = 2035;
  localparam int REG_LOW_PS = 2034;
  localparam int REG_PHASE_PS = 1313;

  // power-on reset
  localparam int START_CORE_HOLD = 16;
  localparam int START_REG_HOLD = 4;

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_DROP = 2;

  // ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;

  cgra_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  logic checks_on;

  cgra_tb_checks checks (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .enable(checks_on),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // run state
  logic [127:0] script [0:SCRIPT_MAX-1];
  string test_name;
  string test_list;
  int command;
  logic failed;
  longint cycle;
  longint watchdog_cycles;
  longint progress_cycles;
  longint progress_deadline;
  longint longest_wait;

  // streams
  logic [63:0] in_queue [$];
  logic [95:0] expect_queue [$];
  int in_percent;
  int out_percent;
  logic [31:0] in_random;
  logic [31:0] out_random;
  longint in_count;
  longint out_count;

  // resets in progress
  logic core_reset_on;
  int core_hold;
  int core_hold_edges;
  logic reg_reset_on;
  int reg_hold;
  int reg_hold_edges;

  // register job, shared by the script and the host
  logic job_active;
  logic job_pending;
  logic job_first;
  logic job_we;
  logic job_check;
  logic [11:0] job_addr;
  logic [31:0] job_wdata;
  logic [31:0] job_expect;
  logic [31:0] job_mask;
  logic [31:0] job_rdata;
  int job_command;
  int host_state;

  int clk_high_ps;
  int clk_low_ps;

  function automatic string op_name(logic [7:0] op);
    case (op)
      OP_END: return "END";
      OP_REG_WRITE: return "REG_WRITE";
      OP_REG_READ: return "REG_READ";
      OP_REG_POLL: return "REG_POLL";
      OP_IN_WORD: return "IN_WORD";
      OP_OUT_WORD: return "OUT_WORD";
      OP_WAIT_OUT: return "WAIT_OUT";
      OP_IDLE: return "IDLE";
      OP_IN_MODE: return "IN_MODE";
      OP_OUT_MODE: return "OUT_MODE";
      OP_CORE_RESET: return "CORE_RESET";
      OP_REG_RESET: return "REG_RESET";
      OP_REG_WRITE_ASYNC: return "REG_WRITE_ASYNC";
      OP_REG_READ_ASYNC: return "REG_READ_ASYNC";
      OP_REG_WAIT: return "REG_WAIT";
      OP_WAIT_OUT_COUNT: return "WAIT_OUT_COUNT";
      OP_MARK: return "MARK";
      OP_FIGURE: return "FIGURE";
      OP_EXPECT_IN_READY: return "EXPECT_IN_READY";
      OP_REG_WRITE_FIRST: return "REG_WRITE_FIRST";
      OP_IN_DROP: return "IN_DROP";
      default: return $sformatf("op 0x%02h", op);
    endcase
  endfunction

  event never;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s", message);
      $display("  at %0.3f ns, clk cycle %0d, command %0d, %0d input words queued, %0d outputs expected",
               $realtime, cycle, command, in_queue.size(), expect_queue.size());
    end
    $finish;
    // the caller goes no further, so nothing more is printed
    @(never);
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_random(logic [31:0] seed);
    return (seed == 32'd0) ? 32'h2545_f491 : seed;
  endfunction

  function automatic logic roll(int percent, logic [31:0] state);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return (state % 100) < percent;
  endfunction

  function automatic void note_progress(longint window);
    if (progress_deadline < cycle + window)
      progress_deadline = cycle + window;
  endfunction

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(real'(REG_PHASE_PS) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(REG_HIGH_PS) / 1000.0);
      reg_clk = 1'b0;
      #(real'(REG_LOW_PS) / 1000.0);
    end
  end

  always @(negedge clk)
    cycle = cycle + 1;

  // Core side. Transfers are judged on the values just before the edge, and the
  // stream inputs and the core reset release change CLK_DRIVE_PS after it.
  initial begin : core_side
    logic in_fire;
    logic out_fire;
    logic [63:0] out_word;
    logic [95:0] expected;
    forever begin
      @(posedge clk);
      in_fire = in_valid && in_ready && rst_n;
      out_fire = out_valid && out_ready && rst_n;
      out_word = out_data;

      if (in_fire) begin
        void'(in_queue.pop_front());
        in_count = in_count + 1;
        note_progress(progress_cycles);
      end

      if (out_fire) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("output word %0d is 0x%016h but no output was expected (command %0d %s)",
                         out_count, out_word, command, op_name(script[command][127:120])));
        end else begin
          expected = expect_queue.pop_front();
          if (out_word !== expected[63:0])
            fail($sformatf("command %0d OUT_WORD: output word %0d is 0x%016h, expected 0x%016h",
                           expected[95:64], out_count, out_word, expected[63:0]));
        end
        out_count = out_count + 1;
        note_progress(progress_cycles);
      end

      if (!rst_n)
        core_hold_edges = core_hold_edges + 1;

      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog, %0d clk cycles in all, at command %0d %s",
                       watchdog_cycles, command, op_name(script[command][127:120])));
      if (cycle + progress_cycles - progress_deadline > longest_wait)
        longest_wait = cycle + progress_cycles - progress_deadline;
      if (cycle > progress_deadline)
        fail($sformatf("watchdog, no progress for %0d clk cycles at command %0d %s",
                       progress_cycles, command, op_name(script[command][127:120])));

      #(real'(CLK_DRIVE_PS) / 1000.0);

      if (core_reset_on && core_hold_edges >= core_hold) begin
        rst_n = 1'b1;
        core_reset_on = 1'b0;
      end

      // input words, held until taken
      in_random = next_random(in_random);
      if (!(in_valid && !in_fire)) begin
        in_valid = 1'b0;
        if (in_queue.size() > 0 && roll(in_percent, in_random)) begin
          in_valid = 1'b1;
          in_data = in_queue[0];
        end
      end

      out_random = next_random(out_random);
      out_ready = roll(out_percent, out_random);
    end
  end

  // Register host. It belongs to the reg_clk domain, so a register-port reset
  // drops its request; the release is made here so that a REG_WRITE_FIRST can
  // raise its request in the same step.
  initial begin : host_side
    logic ack_seen;
    logic [31:0] rdata_seen;
    forever begin
      @(posedge reg_clk);
      ack_seen = reg_ack;
      rdata_seen = reg_rdata;
      if (!reg_rst_n)
        reg_hold_edges = reg_hold_edges + 1;

      #(real'(REG_DRIVE_PS) / 1000.0);

      if (reg_reset_on && reg_hold_edges >= reg_hold) begin
        reg_rst_n = 1'b1;
        reg_reset_on = 1'b0;
        if (job_pending && job_first) begin
          reg_we = job_we;
          reg_addr = job_addr;
          reg_wdata = job_wdata;
          reg_req = 1'b1;
          job_pending = 1'b0;
          host_state = HOST_WAIT_ACK;
        end
      end else if (reg_rst_n) begin
        case (host_state)
          HOST_IDLE: begin
            if (job_pending && job_first)
              fail($sformatf("command %0d REG_WRITE_FIRST: no register-port reset is in progress", job_command));
            if (job_pending) begin
              reg_we = job_we;
              reg_addr = job_addr;
              reg_wdata = job_wdata;
              reg_req = 1'b1;
              job_pending = 1'b0;
              host_state = HOST_WAIT_ACK;
            end
          end
          HOST_WAIT_ACK: begin
            if (ack_seen) begin
              job_rdata = rdata_seen;
              if (!job_we && job_check && ((rdata_seen & job_mask) !== (job_expect & job_mask)))
                fail($sformatf("command %0d REG_READ 0x%03h: read 0x%08h, expected 0x%08h under mask 0x%08h",
                               job_command, job_addr, rdata_seen, job_expect, job_mask));
              reg_req = 1'b0;
              host_state = HOST_WAIT_DROP;
            end
          end
          default: begin
            if (!ack_seen) begin
              job_active = 1'b0;
              host_state = HOST_IDLE;
            end
          end
        endcase
      end
    end
  end

  // script helpers
  task automatic reg_start(logic we, logic [11:0] addr, logic [31:0] wdata, logic check,
                           logic [31:0] expect_value, logic [31:0] mask, logic first);
    while (job_active)
      @(posedge clk);
    job_we = we;
    job_addr = addr;
    job_wdata = wdata;
    job_check = check;
    job_expect = expect_value;
    job_mask = mask;
    job_first = first;
    job_command = command;
    job_pending = 1'b1;
    job_active = 1'b1;
  endtask

  task automatic reg_finish();
    while (job_active)
      @(posedge clk);
  endtask

  task automatic assert_core_reset(int offset_ps, int hold);
    while (core_reset_on)
      @(posedge clk);
    @(posedge clk);
    #(real'(offset_ps) / 1000.0);
    rst_n = 1'b0;
    core_hold = (hold < 1) ? 1 : hold;
    core_hold_edges = 0;
    core_reset_on = 1'b1;
    in_queue.delete();
    expect_queue.delete();
    in_valid = 1'b0;
    out_count = 0;
  endtask

  task automatic assert_reg_reset(int offset_ps, int hold);
    while (reg_reset_on)
      @(posedge clk);
    @(posedge reg_clk);
    #(real'(offset_ps) / 1000.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_hold = (hold < 1) ? 1 : hold;
    reg_hold_edges = 0;
    reg_reset_on = 1'b1;
    job_active = 1'b0;
    job_pending = 1'b0;
    host_state = HOST_IDLE;
  endtask

  // Core reset at a set time after a register request rises. The command comes
  // right after a REG_WRITE_ASYNC or REG_READ_ASYNC, whose request the host raises
  // at its next reg_clk edge, and the offset counts from that rise. The request
  // must still be unacknowledged when rst_n falls, or the case would test nothing.
  localparam logic [7:0] OP_CORE_RESET_AFTER_REQUEST = 8'h15;

  task automatic assert_core_reset_after_request(int offset_ps, int hold);
    if (!job_pending || core_reset_on)
      fail($sformatf("command %0d CORE_RESET_AFTER_REQUEST: no request waiting to rise, or a core reset in progress",
                     command));
    wait (!job_pending);
    #(real'(offset_ps) / 1000.0);
    if (reg_ack || !reg_req)
      fail($sformatf("command %0d CORE_RESET_AFTER_REQUEST: the request was acknowledged before rst_n fell",
                     command));
    rst_n = 1'b0;
    core_hold = (hold < 1) ? 1 : hold;
    core_hold_edges = 0;
    core_reset_on = 1'b1;
    in_queue.delete();
    expect_queue.delete();
    in_valid = 1'b0;
    out_count = 0;
  endtask

  // The next case of test_list, from a power-on reset of both domains. A run may
  // name several cases apart by commas, since each script starts from reset.
  task automatic next_case();
    string path;
    int file;
    int commands;
    test_name = test_list;
    test_list = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        test_list = test_name.substr(i + 1, test_name.len() - 1);
        test_name = test_name.substr(0, i - 1);
        break;
      end
    end
    foreach (script[i])
      script[i] = '1;
    path = $sformatf("tests/cases/%s.hex", test_name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      $fclose(file);
      $readmemh(path, script);
    end
    commands = 0;
    while (commands < SCRIPT_MAX && script[commands][127:120] != OP_END && script[commands] !== '1)
      commands = commands + 1;
    if (commands == SCRIPT_MAX || script[commands] === '1)
      fail($sformatf("%s has no END command", path));
    $display("bench: case %s, %0d commands, clk period %0d ps", test_name, commands + 1,
             clk_high_ps + clk_low_ps);

    // power-on reset of both domains, asserted after time 0 so that it is an edge
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_hold = START_CORE_HOLD;
    core_hold_edges = 0;
    core_reset_on = 1'b1;
    reg_hold = START_REG_HOLD;
    reg_hold_edges = 0;
    reg_reset_on = 1'b1;
    in_count = 0;
    out_count = 0;
    repeat (3)
      @(posedge reg_clk);
    checks_on = 1'b1;
    while (core_reset_on || reg_reset_on)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  // script
  initial begin : run
    logic [127:0] line;
    logic [7:0] op;
    logic [23:0] arg;
    logic [63:0] data;
    logic [31:0] mask;
    longint mark_cycle;
    logic done;

    failed = 1'b0;
    checks_on = 1'b0;
    cycle = 0;
    command = 0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    in_valid = 1'b0;
    in_data = 64'd0;
    out_ready = 1'b1;
    in_percent = 100;
    out_percent = 100;
    in_random = seed_random(32'd1);
    out_random = seed_random(32'd2);
    in_count = 0;
    out_count = 0;
    core_reset_on = 1'b0;
    core_hold = 0;
    core_hold_edges = 0;
    reg_reset_on = 1'b0;
    reg_hold = 0;
    reg_hold_edges = 0;
    job_active = 1'b0;
    job_pending = 1'b0;
    job_first = 1'b0;
    job_we = 1'b0;
    job_check = 1'b0;
    job_addr = 12'd0;
    job_wdata = 32'd0;
    job_expect = 32'd0;
    job_mask = 32'd0;
    job_rdata = 32'd0;
    job_command = 0;
    host_state = HOST_IDLE;
    mark_cycle = 0;
    in_queue.delete();
    expect_queue.delete();

    // Watchdog bounds in clk cycles. The longest case runs about 26,000 cycles and
    // waits at most about 2,100 between commands or stream words, so a hung run
    // ends within seconds.
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 150000;
    if (!$value$plusargs("progress=%d", progress_cycles))
      progress_cycles = 20000;
    progress_deadline = progress_cycles;
    longest_wait = 0;

    if (!$value$plusargs("test=%s", test_list))
      fail("no +test=NAME given");
    next_case();

    done = 1'b0;
    while (!done) begin
      line = script[command];
      op = line[127:120];
      arg = line[119:96];
      data = line[95:32];
      mask = line[31:0];
      note_progress(progress_cycles);

      case (op)
        OP_END: begin
          reg_finish();
          if (in_queue.size() != 0)
            fail($sformatf("command %0d END: %0d input words not taken (%0d taken)",
                           command, in_queue.size(), in_count));
          if (expect_queue.size() != 0)
            fail($sformatf("command %0d END: %0d expected output words not seen, next 0x%016h from command %0d",
                           command, expect_queue.size(), expect_queue[0][63:0], expect_queue[0][95:64]));
          // a spare word would show up here
          repeat (32)
            @(posedge clk);
          if (test_list.len() > 0) begin
            next_case();
            command = -1;
          end else begin
            done = 1'b1;
          end
        end

        OP_REG_WRITE: begin
          reg_start(1'b1, arg[11:0], data[31:0], 1'b0, 32'd0, 32'd0, 1'b0);
          reg_finish();
        end

        OP_REG_READ: begin
          reg_start(1'b0, arg[11:0], 32'd0, 1'b1, data[31:0], mask, 1'b0);
          reg_finish();
        end

        OP_REG_POLL: begin
          do begin
            reg_start(1'b0, arg[11:0], 32'd0, 1'b0, 32'd0, 32'd0, 1'b0);
            reg_finish();
          end while ((job_rdata & mask) !== (data[31:0] & mask));
        end

        OP_IN_WORD:
          in_queue.push_back(data);

        OP_OUT_WORD:
          expect_queue.push_back({command[31:0], data});

        OP_WAIT_OUT: begin
          while (expect_queue.size() != 0 || in_queue.size() != 0)
            @(posedge clk);
        end

        OP_IDLE: begin
          note_progress(longint'(arg) + progress_cycles);
          repeat (arg)
            @(posedge clk);
        end

        OP_IN_MODE: begin
          in_percent = int'(arg);
          in_random = seed_random(data[31:0]);
        end

        OP_OUT_MODE: begin
          out_percent = int'(arg);
          out_random = seed_random(data[31:0]);
        end

        OP_CORE_RESET: begin
          note_progress(longint'(arg) + progress_cycles);
          assert_core_reset(int'(mask[15:0]), int'(arg));
        end

        OP_REG_RESET: begin
          note_progress(4 * longint'(arg) + progress_cycles);
          assert_reg_reset(int'(mask[15:0]), int'(arg));
        end

        OP_REG_WRITE_ASYNC:
          reg_start(1'b1, arg[11:0], data[31:0], 1'b0, 32'd0, 32'd0, 1'b0);

        OP_REG_READ_ASYNC:
          reg_start(1'b0, arg[11:0], 32'd0, 1'b1, data[31:0], mask, 1'b0);

        OP_REG_WAIT:
          reg_finish();

        OP_WAIT_OUT_COUNT: begin
          while (out_count < longint'(arg))
            @(posedge clk);
        end

        // The times bound the window over which sign-off takes the power of the workload
        OP_MARK: begin
          mark_cycle = cycle;
          $display("FIGURE steady_start_ns %0.3f", $realtime);
        end

        OP_FIGURE: begin
          if (arg == 0)
            fail($sformatf("command %0d FIGURE: iteration count 0", command));
          $display("FIGURE cycles_per_iteration %0.3f", real'(cycle - mark_cycle) / real'(arg));
          $display("FIGURE steady_end_ns %0.3f", $realtime);
        end

        // The value that in_ready takes at the next edge is the one seen just
        // before the edge after it. A reset pin that has just fallen brings
        // in_ready down only at the first edge.
        OP_EXPECT_IN_READY: begin
          @(posedge clk);
          @(posedge clk);
          if (in_ready !== data[0])
            fail($sformatf("command %0d EXPECT_IN_READY: in_ready is %b, expected %b", command, in_ready, data[0]));
        end

        OP_REG_WRITE_FIRST: begin
          reg_finish();
          if (!reg_reset_on)
            fail($sformatf("command %0d REG_WRITE_FIRST: no register-port reset is in progress", command));
          reg_start(1'b1, arg[11:0], data[31:0], 1'b0, 32'd0, 32'd0, 1'b1);
          reg_finish();
        end

        OP_CORE_RESET_AFTER_REQUEST: begin
          note_progress(longint'(arg) + progress_cycles);
          assert_core_reset_after_request(int'(mask[15:0]), int'(arg));
        end

        // The kernel has ended without taking them all
        OP_IN_DROP: begin
          in_queue.delete();
          in_valid = 1'b0;
        end

        default:
          fail($sformatf("command %0d: unknown %s", command, op_name(op)));
      endcase

      if (!done)
        command = command + 1;
    end

    if (!failed) begin
      $display("bench: %0d input words, %0d output words since the last core reset, %0d clk cycles, longest wait for progress %0d",
               in_count, out_count, cycle, longest_wait);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
