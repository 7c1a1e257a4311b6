`timescale 1ns / 1ps

module chest_tb;

  // LIMITS
  localparam int COMMAND_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 131072;
  localparam int QUEUE_DEPTH = 131072;
  localparam int EVENT_DEPTH = 4096;
  localparam int IDLE_LIMIT = 40000;       // core cycles without progress before the watchdog fires
  localparam int RUN_LIMIT = 400000;       // core cycles in one run
  localparam int ACK_LIMIT = 200;          // clk_reg cycles for one handshake phase
  localparam int POLL_LIMIT = 200;         // reads while polling a register
  localparam int RESET_GRACE = 1;          // edges after a reset asserts before its ports must be quiet
  localparam real REG_PERIOD_NS = 8.138;
  localparam real SKEW_NS = 0.1;           // tasks drive inputs this long after a clock edge

  // Reset lengths and the late acknowledge allowed after a core reset, from the interface specification
  localparam real CORE_RESET_MIN_NS = 24.4;
  localparam real REG_RESET_MIN_NS = 24.4;
  localparam real LATE_ACK_NS = 3.0 * REG_PERIOD_NS;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ASSOC_CTRL = 12'h004;
  localparam logic [31:0] ASSOC_CTRL_RESET = 32'h0000_0002;

  // COMMANDS
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_EST = 8'h01;
  localparam logic [7:0] OP_DESC = 8'h02;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h03;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h04;
  localparam logic [7:0] OP_WAIT_EST = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT = 8'h06;
  localparam logic [7:0] OP_REG_WRITE = 8'h07;
  localparam logic [7:0] OP_REG_READ = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0A;
  localparam logic [7:0] OP_REG_RESET = 8'h0B;
  localparam logic [7:0] OP_REG_RELEASE = 8'h0C;
  localparam logic [7:0] OP_REC_MODE = 8'h0D;
  localparam logic [7:0] OP_EST_MODE = 8'h0E;
  localparam logic [7:0] OP_FIGURE = 8'h0F;
  localparam logic [7:0] OP_SWEEP = 8'h10;
  localparam logic [7:0] OP_CHOICES = 8'h11;

  localparam logic [3:0] READ_EXACT = 4'd0;
  localparam logic [3:0] READ_POLL = 4'd1;

  localparam logic [3:0] FIGURE_OCCASION = 4'd1;
  localparam logic [3:0] FIGURE_SAME_CONTEXT = 4'd2;
  localparam logic [3:0] FIGURE_LATENCY = 4'd3;
  localparam logic [3:0] FIGURE_TRACKS = 4'd4;

  localparam logic [3:0] EXPECT_OUTPUT = 4'h1;
  localparam logic [3:0] EXPECT_CHOICE = 4'h2;
  localparam logic [3:0] EXPECT_SEGMENT_END = 4'hF;
  localparam int CHOICE_LIMIT = 64;        // outcomes of one choice block

  localparam int SWEEP_CORE = 1;
  localparam int SWEEP_REG = 2;
  localparam int SWEEP_BOTH = 3;

  // DUT PORTS
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        est_valid;
  logic        est_ready;
  logic [31:0] est_data;
  logic [2:0]  est_antenna;
  logic [1:0]  est_context;
  logic        est_last;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_data;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic [2:0]  rec_antenna;
  logic [1:0]  rec_context;
  logic        rec_last;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  chest dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_antenna (est_antenna),
    .est_context (est_context),
    .est_last    (est_last),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_antenna (rec_antenna),
    .rec_context (rec_context),
    .rec_last    (rec_last),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string       test_name;
  int          seed;
  real         period_ns;
  logic [63:0] commands [COMMAND_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  longint      cycle;
  longint      last_progress;

  // Stimulus queues, written by the sequencer and emptied by the drivers
  logic [40:0] est_queue [QUEUE_DEPTH];
  int          est_head;
  int          est_tail;
  int          est_flush_to;
  bit          est_flush;
  int          est_offer_percent;
  logic [31:0] desc_queue [QUEUE_DEPTH];
  int          desc_head;
  int          desc_tail;
  int          desc_flush_to;
  bit          desc_flush;

  // Segment counters; a core reset starts a new segment
  int          accepted_in_segment;
  int          outputs_in_segment;
  int          accepted_total;
  int          outputs_total;
  int          expect_pointer;
  int          mismatches;
  string       first_mismatch;
  int          rec_ready_percent;

  // Choice blocks: outputs that may follow any one of several outcomes, each a run of equal length
  bit                    choosing;
  int                    choice_base;
  int                    choice_count;
  int                    choice_length;
  int                    choice_index;
  logic [CHOICE_LIMIT-1:0] choice_alive;
  int                    choices_done;
  int                    choices_mixed;   // outcomes other than the first and the last

  // Events for the figures
  longint      first_time [EVENT_DEPTH];
  bit          first_measured [EVENT_DEPTH];
  int          first_count;
  longint      end_time [EVENT_DEPTH];
  int          end_count;
  longint      last_time [EVENT_DEPTH];
  int          last_count;
  int          tracks_read;

  // Reset bookkeeping, counted in edges of each domain's clock since assertion
  int          core_reset_edges;
  int          reg_reset_edges;
  realtime     core_reset_start;
  realtime     reg_reset_start;
  realtime     ack_rise_time;
  int          reg_accesses;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
    $finish;
  endtask

  function automatic bit core_quiet_checked();
    return !rst_core_n && core_reset_edges >= RESET_GRACE;
  endfunction

  function automatic bit core_ignored();
    return !rst_core_n && core_reset_edges < RESET_GRACE;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int phase_seed;
    clk_reg = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    // The register clock starts at an odd phase so its edges drift across the core clock
    #(0.137 + 0.35 * (phase_seed % 11));
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n) begin
      core_reset_edges <= 0;
    end else begin
      core_reset_edges <= core_reset_edges + 1;
    end
    if (cycle - last_progress > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles (accepted %0d, outputs %0d, queued %0d)",
                     IDLE_LIMIT, accepted_total, outputs_total, est_tail - est_head));
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      reg_reset_edges <= 0;
    end else begin
      reg_reset_edges <= reg_reset_edges + 1;
    end
  end

  // ESTIMATE DRIVER
  always @(posedge clk_core) begin
    bit accepted;
    bit reload;
    logic [40:0] entry;

    accepted = est_valid && est_ready;
    reload = !est_valid;
    if (est_flush) begin
      est_head = est_flush_to;
      est_flush = 1'b0;
      accepted = 1'b0;
      reload = 1'b1;
    end
    if (core_ignored()) begin
      accepted = 1'b0;
    end
    if (core_quiet_checked() && est_ready) begin
      fail("est_ready high during core reset");
    end

    if (accepted) begin
      entry = est_queue[est_head];
      est_head = est_head + 1;
      accepted_in_segment = accepted_in_segment + 1;
      accepted_total = accepted_total + 1;
      last_progress = cycle;
      if (entry[38] && first_count < EVENT_DEPTH) begin
        first_time[first_count] = cycle;
        first_measured[first_count] = entry[39];
        first_count = first_count + 1;
      end
      if (entry[40] && end_count < EVENT_DEPTH) begin
        end_time[end_count] = cycle;
        end_count = end_count + 1;
      end
`ifdef CHEST_CLAIM_TRACE
      if (entry[40]) begin
        $display("INPUT END %0d", cycle);
      end
`endif
      reload = 1'b1;
    end

    if (reload) begin
      if (est_head < est_tail && $urandom_range(99) < est_offer_percent) begin
        entry = est_queue[est_head];
        est_valid <= 1'b1;
        est_data <= entry[31:0];
        est_antenna <= entry[34:32];
        est_context <= entry[36:35];
        est_last <= entry[37];
      end else begin
        est_valid <= 1'b0;
      end
    end
  end

  // DESCRIPTOR DRIVER
  always @(posedge clk_core) begin
    bit accepted;
    bit reload;

    accepted = desc_valid && desc_ready;
    reload = !desc_valid;
    if (desc_flush) begin
      desc_head = desc_flush_to;
      desc_flush = 1'b0;
      accepted = 1'b0;
      reload = 1'b1;
    end
    if (core_ignored()) begin
      accepted = 1'b0;
    end
    if (core_quiet_checked() && desc_ready) begin
      fail("desc_ready high during core reset");
    end

    if (accepted) begin
      desc_head = desc_head + 1;
      reload = 1'b1;
    end

    if (reload) begin
      if (desc_head < desc_tail) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue[desc_head];
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // OUTPUT MONITOR
  logic        stalled;
  logic [37:0] stalled_word;

  always @(posedge clk_core) begin
    logic [37:0] got;
    logic [63:0] want;

    got = {rec_last, rec_context, rec_antenna, rec_data};

    if (core_quiet_checked() && rec_valid) begin
      fail("rec_valid high during core reset");
    end

    // Valid and data hold until taken
    if (stalled && rst_core_n && !(rec_valid && got == stalled_word)) begin
      fail($sformatf("output %0d changed or withdrawn while rec_ready was low", outputs_total));
    end

    if (rec_valid && rec_ready && rst_core_n && !choosing && expected[expect_pointer][63:60] == EXPECT_CHOICE) begin
      choosing = 1'b1;
      choice_count = int'(expected[expect_pointer][47:32]);
      choice_length = int'(expected[expect_pointer][31:0]);
      choice_base = expect_pointer + 1;
      choice_index = 0;
      choice_alive = '0;
      for (int a = 0; a < choice_count; a++) begin
        choice_alive[a] = 1'b1;
      end
    end

    if (rec_valid && rec_ready && rst_core_n && choosing) begin
      last_progress = cycle;
      for (int a = 0; a < choice_count; a++) begin
        want = expected[choice_base + a * choice_length + choice_index];
        if (want[63:60] != EXPECT_OUTPUT || got != want[37:0]) begin
          choice_alive[a] = 1'b0;
        end
      end
      if (choice_alive == '0) begin
        fail($sformatf("output %0d (data %08h antenna %0d context %0d last %0d) leaves none of the %0d allowed outcomes of choice %0d",
                       outputs_total, rec_data, rec_antenna, rec_context, rec_last, choice_count, choices_done));
      end
      choice_index = choice_index + 1;
      if (choice_index == choice_length) begin
        for (int a = choice_count - 1; a >= 0; a--) begin
          if (choice_alive[a]) begin
            choice_index = a;
          end
        end
        $display("choice %0d: outcome %0d of %0d", choices_done, choice_index, choice_count);
        if (choice_index > 0 && choice_index < choice_count - 1) begin
          choices_mixed = choices_mixed + 1;
        end
        choices_done = choices_done + 1;
        choosing = 1'b0;
        expect_pointer = choice_base + choice_count * choice_length;
      end
      if (rec_last && last_count < EVENT_DEPTH) begin
        last_time[last_count] = cycle;
        last_count = last_count + 1;
      end
      outputs_in_segment = outputs_in_segment + 1;
      outputs_total = outputs_total + 1;
    end else if (rec_valid && rec_ready && rst_core_n) begin
      want = expected[expect_pointer];
      last_progress = cycle;
      if (want[63:60] != EXPECT_OUTPUT) begin
        fail($sformatf("output %0d of the segment is one more than expected (data %08h antenna %0d context %0d last %0d)",
                       outputs_in_segment, rec_data, rec_antenna, rec_context, rec_last));
      end
      if (got != want[37:0]) begin
        if (mismatches == 0) begin
          first_mismatch = $sformatf("output %0d: data %08h antenna %0d context %0d last %0d, expected %08h %0d %0d %0d",
                                     outputs_total, rec_data, rec_antenna, rec_context, rec_last,
                                     want[31:0], want[34:32], want[36:35], want[37]);
        end
        if (mismatches < 8) begin
          $display("mismatch at output %0d (segment output %0d): got %08h a%0d c%0d l%0d, expected %08h a%0d c%0d l%0d",
                   outputs_total, outputs_in_segment, rec_data, rec_antenna, rec_context, rec_last,
                   want[31:0], want[34:32], want[36:35], want[37]);
        end
        mismatches = mismatches + 1;
        if (mismatches >= 64) begin
          fail($sformatf("%0d output mismatches, first %s", mismatches, first_mismatch));
        end
      end
      if (rec_last && last_count < EVENT_DEPTH) begin
        last_time[last_count] = cycle;
        last_count = last_count + 1;
      end
      expect_pointer = expect_pointer + 1;
      outputs_in_segment = outputs_in_segment + 1;
      outputs_total = outputs_total + 1;
    end

    stalled <= rec_valid && !rec_ready && rst_core_n;
    stalled_word <= got;
    rec_ready <= $urandom_range(99) < rec_ready_percent;
  end

  // REGISTER HANDSHAKE MONITOR
  logic reg_ack_previous;
  logic reg_req_previous;

  always @(posedge clk_reg) begin
    if (reg_ack && !reg_ack_previous && rst_reg_n) begin
      ack_rise_time = $realtime;
      last_progress = cycle;
      if (!reg_req_previous) begin
        fail("reg_ack rose without a request");
      end
      if (!rst_core_n && $realtime - core_reset_start > LATE_ACK_NS) begin
        fail("reg_ack rose while the core was in reset");
      end
    end
    if (!rst_reg_n && reg_reset_edges >= RESET_GRACE && (reg_ack || reg_rdata != '0)) begin
      fail("reg_ack or reg_rdata not 0 during register reset");
    end
    if (!reg_ack && reg_ack_previous && reg_req_previous && rst_reg_n && rst_core_n) begin
      fail("reg_ack fell before the request was withdrawn");
    end
    reg_ack_previous <= reg_ack;
    reg_req_previous <= reg_req;
  end

  // REGISTER ACCESS
  // Returns with done = 0 when the register reset cuts the access, since the requester shares that reset.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit aligned, output logic [31:0] rdata, output bit done);
    int waited;

    done = 1'b0;
    rdata = '0;
    if (!aligned) begin
      @(posedge clk_reg);
      #(SKEW_NS);
    end
    if (!rst_reg_n) begin
      return;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_reg);
      #(SKEW_NS);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > ACK_LIMIT && rst_core_n) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "a write" : "a read", address));
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge clk_reg);
      #(SKEW_NS);
      if (!rst_reg_n) begin
        return;
      end
      waited = waited + 1;
      if (waited > ACK_LIMIT && rst_core_n) begin
        fail($sformatf("reg_ack held after the request for %03h was withdrawn", address));
      end
    end while (reg_ack);
    if (write && rdata != '0) begin
      fail($sformatf("acknowledge of a write to %03h returned reg_rdata %08h", address, rdata));
    end
    done = 1'b1;
    reg_accesses = reg_accesses + 1;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] value, input logic [3:0] mode,
                           input bit aligned);
    logic [31:0] data;
    bit done;
    int polls;

    polls = 0;
    forever begin
      reg_access(1'b0, address, '0, aligned, data, done);
      aligned = 1'b0;
      if (!done) begin
        fail($sformatf("read of %03h cut by a register reset", address));
      end
      if (data == value) begin
        return;
      end
      if (mode == READ_EXACT) begin
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
      end
      polls = polls + 1;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("register %03h still reads %08h after %0d reads, expected %08h", address, data, polls, value));
      end
    end
  endtask

  task automatic reg_write_task(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit done;

    reg_access(1'b1, address, value, 1'b0, data, done);
    if (!done) begin
      fail($sformatf("write of %03h cut by a register reset", address));
    end
  endtask

  // RESETS
  task automatic core_reset_assert(input bit new_segment);
    core_reset_start = $realtime;
    rst_core_n = 1'b0;

    // Estimates not taken before the reset are dropped and the expected stream moves to the next segment
    est_flush_to = est_tail;
    est_flush = 1'b1;
    desc_flush_to = desc_tail;
    desc_flush = 1'b1;
    if (!new_segment) begin
      return;
    end
    if (choosing) begin
      choosing = 1'b0;
      expect_pointer = choice_base + choice_count * choice_length;
    end
    while (expected[expect_pointer][63:60] == EXPECT_OUTPUT || expected[expect_pointer][63:60] == EXPECT_CHOICE) begin
      if (expected[expect_pointer][63:60] == EXPECT_CHOICE) begin
        expect_pointer = expect_pointer + int'(expected[expect_pointer][47:32]) * int'(expected[expect_pointer][31:0]);
      end
      expect_pointer = expect_pointer + 1;
    end
`ifdef CHEST_CLAIM_TRACE
    trace_skip_segment();
`endif
    if (expected[expect_pointer][63:60] != EXPECT_SEGMENT_END) begin
      fail("core reset with no segment left in the expected stream");
    end
    expect_pointer = expect_pointer + 1;
    accepted_in_segment = 0;
    outputs_in_segment = 0;
  endtask

  // Release at exactly the minimum length, at no particular phase of either clock
  task automatic core_reset_release();
    if ($realtime - core_reset_start < CORE_RESET_MIN_NS) begin
      #(CORE_RESET_MIN_NS - ($realtime - core_reset_start));
    end
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_assert();
    reg_reset_start = $realtime;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
  endtask

  task automatic reg_reset_release();
    if ($realtime - reg_reset_start < REG_RESET_MIN_NS) begin
      #(REG_RESET_MIN_NS - ($realtime - reg_reset_start));
    end
    rst_reg_n = 1'b1;
  endtask

  // RESETS AT EVERY CYCLE OF A REGISTER TRANSFER
  // A write of ASSOC_CTRL is cut by the reset at each core-clock offset from its request.
  task automatic reset_sweep(input int kind, input int offsets);
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    bit acked_before;
    realtime start;

    reg_access(1'b0, ADDR_ASSOC_CTRL, '0, 1'b0, known, done);
    for (int offset = 0; offset < offsets; offset++) begin
      value = 32'((offset * 7 + kind) % 16);
      if (value == known) begin
        value = (value + 1) % 16;
      end
      ack_rise_time = 0;
      @(posedge clk_reg);
      #(SKEW_NS);
      start = $realtime;
      fork
        begin
          reg_access(1'b1, ADDR_ASSOC_CTRL, value, 1'b1, data, done);
        end
        begin
          #(offset * period_ns + 0.1);
          if (kind != SWEEP_REG) begin
            core_reset_assert(1'b0);
          end
          if (kind != SWEEP_CORE) begin
            reg_reset_assert();
          end
          if (kind == SWEEP_CORE) begin
            core_reset_release();
          end else if (kind == SWEEP_REG) begin
            reg_reset_release();
          end else begin
            fork
              core_reset_release();
              reg_reset_release();
            join
          end
        end
      join

      acked_before = ack_rise_time > start && ack_rise_time <= core_reset_start + LATE_ACK_NS;
      if (kind == SWEEP_REG) begin
        acked_before = ack_rise_time > start && ack_rise_time <= reg_reset_start;
      end
      if (kind == SWEEP_CORE && !done) begin
        fail($sformatf("sweep offset %0d: a write pending across a core reset did not complete", offset));
      end

      // First access after the reset, in the first register cycle once every reset has ended
      reg_access(1'b0, ADDR_ASSOC_CTRL, '0, 1'b0, data, done);
      if (!done) begin
        fail($sformatf("sweep offset %0d: read after the reset did not complete", offset));
      end

      case (kind)
        SWEEP_CORE: begin
          if (acked_before && data != ASSOC_CTRL_RESET) begin
            fail($sformatf("sweep offset %0d: write acknowledged before the core reset survived it (%08h)", offset, data));
          end
          if (!acked_before && data != value) begin
            fail($sformatf("sweep offset %0d: write pending across the core reset reads %08h, expected %08h",
                           offset, data, value));
          end
        end
        SWEEP_REG: begin
          if (acked_before && data != value) begin
            fail($sformatf("sweep offset %0d: acknowledged write lost by a register reset (%08h)", offset, data));
          end
          if (data != value && data != known) begin
            fail($sformatf("sweep offset %0d: write cut by a register reset reads %08h, neither %08h nor %08h",
                           offset, data, known, value));
          end
        end
        default: begin
          if (data != ASSOC_CTRL_RESET) begin
            fail($sformatf("sweep offset %0d: after both resets ASSOC_CTRL reads %08h", offset, data));
          end
        end
      endcase
      known = data;
    end
    $display("reset sweep %0d: %0d offsets passed", kind, offsets);
  endtask

  // FIGURES
  task automatic print_interval_figure(input string name);
    longint worst;
    longint total;
    int intervals;

    worst = 0;
    total = 0;
    intervals = 0;
    for (int k = 1; k < first_count; k++) begin
      $display("occasion %0d: first estimate at cycle %0d, %0d after the previous", k, first_time[k],
               first_time[k] - first_time[k - 1]);
      if (first_measured[k] && first_measured[k - 1]) begin
        if (first_time[k] - first_time[k - 1] > worst) begin
          worst = first_time[k] - first_time[k - 1];
        end
        total = total + first_time[k] - first_time[k - 1];
        intervals = intervals + 1;
      end
    end
    if (intervals == 0) begin
      fail($sformatf("no measured occasions for %s", name));
    end
    $display("%s: %0d intervals, mean %0d cycles", name, intervals, total / intervals);
    $display("FIGURE %s %0d", name, worst);
  endtask

  task automatic print_latency_figure();
    longint worst;

    if (end_count != last_count || end_count == 0) begin
      fail($sformatf("latency: %0d occasion ends against %0d last outputs", end_count, last_count));
    end
    worst = 0;
    for (int k = 0; k < end_count; k++) begin
      $display("latency of occasion %0d: %0d cycles", k, last_time[k] - end_time[k]);
      if (last_time[k] - end_time[k] > worst) begin
        worst = last_time[k] - end_time[k];
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // IDLE
  task automatic wait_idle(input int settle);
    while (est_head < est_tail || outputs_in_segment < accepted_in_segment) begin
      @(posedge clk_core);
    end
    repeat (settle) @(posedge clk_core);
    if (outputs_in_segment != accepted_in_segment) begin
      fail($sformatf("%0d outputs for %0d accepted estimates", outputs_in_segment, accepted_in_segment));
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d output mismatches, first %s", mismatches, first_mismatch));
    end
  endtask

`ifdef CHEST_CLAIM_TRACE
  // CLAIM TRACE
  // Reaches into the association unit, so it is built only for runs on RTL. Each claim, open and replace is
  // compared with the model's trace, counted in cycles from the cycle in which the unit takes the tap list.
`ifndef CHEST_ASSOC_UNIT
`define CHEST_ASSOC_UNIT dut.u_assoc
`endif
  localparam int TRACE_DEPTH = 65536;
  localparam logic [3:0] TRACE_ASSOCIATION = 4'h2;
  localparam logic [3:0] TRACE_EVENT = 4'h3;

  logic [63:0] trace_expected [TRACE_DEPTH];
  int          trace_pointer;
  int          trace_left;           // events still expected in the current association
  int          trace_associations;
  int          trace_events;
  longint      trace_start;

  task automatic trace_skip_segment();
    while (trace_expected[trace_pointer][63:60] != EXPECT_SEGMENT_END) begin
      if (trace_expected[trace_pointer] == '0) begin
        fail("claim trace: core reset with no segment left in the model's trace");
      end
      trace_pointer = trace_pointer + 1;
    end
    trace_pointer = trace_pointer + 1;
    trace_left = 0;
  endtask

  task automatic trace_finish_association();
    if (trace_left != 0) begin
      fail($sformatf("claim trace: association %0d ended with %0d of the model's events missing",
                     trace_associations - 1, trace_left));
    end
  endtask

  always @(posedge clk_core) begin
    logic [63:0] entry;
    logic [1:0]  kind;
    string       name;

    if (rst_core_n && `CHEST_ASSOC_UNIT.start) begin
      trace_finish_association();
      entry = trace_expected[trace_pointer];
      if (entry[63:60] != TRACE_ASSOCIATION) begin
        fail($sformatf("claim trace: association %0d is one more than the model's", trace_associations));
      end
      if (int'(`CHEST_ASSOC_UNIT.taps_count) != int'(entry[23:16])) begin
        fail($sformatf("claim trace: association %0d takes %0d taps, the model %0d", trace_associations,
                       `CHEST_ASSOC_UNIT.taps_count, entry[23:16]));
      end
      trace_left = int'(entry[15:0]);
      trace_start = cycle;
      trace_pointer = trace_pointer + 1;
      trace_associations = trace_associations + 1;
    end

    if (rst_core_n) begin
      for (int i = 0; i < chest_pkg::TRACKS; i++) begin
        kind = 2'd0;
        name = "";
        if (`CHEST_ASSOC_UNIT.claim[i]) begin
          kind = 2'd1;
          name = "claim";
        end
        if (`CHEST_ASSOC_UNIT.open[i]) begin
          kind = 2'd2;
          name = "open";
        end
        if (`CHEST_ASSOC_UNIT.replace[i]) begin
          kind = 2'd3;
          name = "replace";
        end
        if (kind != 2'd0) begin
          entry = trace_expected[trace_pointer];
          $display("CLAIM %0d %0d %0d %0d %0d %s", trace_associations - 1, cycle, cycle - trace_start,
                   `CHEST_ASSOC_UNIT.tap_q, i, name);
          if (trace_left == 0 || entry[63:60] != TRACE_EVENT) begin
            fail($sformatf("claim trace: association %0d has a %s of track %0d by tap %0d at cycle %0d that the model does not",
                           trace_associations - 1, name, i, `CHEST_ASSOC_UNIT.tap_q, cycle - trace_start));
          end
          if (longint'(entry[47:24]) != cycle - trace_start || entry[23:16] != 8'(`CHEST_ASSOC_UNIT.tap_q)
              || entry[15:8] != 8'(i) || entry[1:0] != kind) begin
            fail($sformatf("claim trace: association %0d, %s of track %0d by tap %0d at cycle %0d; the model has kind %0d, track %0d, tap %0d, cycle %0d",
                           trace_associations - 1, name, i, `CHEST_ASSOC_UNIT.tap_q, cycle - trace_start,
                           entry[1:0], entry[15:8], entry[23:16], entry[47:24]));
          end
          trace_pointer = trace_pointer + 1;
          trace_left = trace_left - 1;
          trace_events = trace_events + 1;
        end
      end
    end
  end

  task automatic trace_end();
    trace_finish_association();
    if (trace_expected[trace_pointer][63:60] != EXPECT_SEGMENT_END || trace_expected[trace_pointer + 1] != '0) begin
      fail($sformatf("claim trace: the run ended at trace entry %0d, before the end of the model's trace", trace_pointer));
    end
    $display("claim trace: %0d associations, %0d claim, open and replace events compared with the model",
             trace_associations, trace_events);
  endtask
`endif

  // SEQUENCER
  initial begin
    logic [63:0] command;
    logic [7:0] opcode;
    logic [31:0] argument;
    int pointer;
    string case_path;

    cycle = 0;
    last_progress = 0;
    est_head = 0;
    est_tail = 0;
    est_flush = 1'b0;
    est_flush_to = 0;
    est_offer_percent = 100;
    desc_head = 0;
    desc_tail = 0;
    desc_flush = 1'b0;
    desc_flush_to = 0;
    accepted_in_segment = 0;
    outputs_in_segment = 0;
    accepted_total = 0;
    outputs_total = 0;
    expect_pointer = 0;
    mismatches = 0;
    rec_ready_percent = 100;
    choosing = 1'b0;
    choices_done = 0;
    choices_mixed = 0;
    first_count = 0;
    end_count = 0;
    last_count = 0;
    tracks_read = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    ack_rise_time = 0;
    reg_accesses = 0;
    stalled = 1'b0;
    reg_ack_previous = 1'b0;
    reg_req_previous = 1'b0;

    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    est_valid = 1'b0;
    est_data = '0;
    est_antenna = '0;
    est_context = '0;
    est_last = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    rec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < COMMAND_DEPTH; k++) begin
      commands[k] = '0;
    end
    for (int k = 0; k < EXPECT_DEPTH; k++) begin
      expected[k] = '0;
    end
    commands[0] = {8'hFF, 56'h0};
    case_path = {"tests/cases/", test_name};
`ifdef CHEST_REVB
    // Revision B takes its own files where the enable bit changes what is expected
    begin
      int probe;
      probe = $fopen({"tests/cases/revb/", test_name, "_commands.hex"}, "r");
      if (probe != 0) begin
        $fclose(probe);
        case_path = {"tests/cases/revb/", test_name};
      end
    end
`endif
    $readmemh({case_path, "_commands.hex"}, commands);
    $readmemh({case_path, "_expected.hex"}, expected);
`ifdef CHEST_CLAIM_TRACE
    for (int k = 0; k < TRACE_DEPTH; k++) begin
      trace_expected[k] = '0;
    end
    trace_pointer = 0;
    trace_left = 0;
    trace_associations = 0;
    trace_events = 0;
    trace_start = 0;
    $readmemh({case_path, "_trace.hex"}, trace_expected);
    if (trace_expected[0] == '0) begin
      fail($sformatf("no claim trace for test %s", test_name));
    end
    $display("claim trace from %s_trace.hex", case_path);
`endif
    if (commands[0][63:56] == 8'hFF) begin
      fail($sformatf("no commands for test %s", test_name));
    end

    // Power-up: both resets fall together and last their minimum length
    #(0.05);
    core_reset_start = $realtime;
    reg_reset_start = $realtime;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      core_reset_release();
      reg_reset_release();
    join

    pointer = 0;
    forever begin
      command = commands[pointer];
      pointer = pointer + 1;
      opcode = command[63:56];
      argument = command[31:0];
      case (opcode)
        OP_END: begin
          wait_idle(200);
          if (expected[expect_pointer][63:60] != EXPECT_SEGMENT_END || expected[expect_pointer + 1] != '0) begin
            fail($sformatf("run ended at expected entry %0d, before the end of the expected stream", expect_pointer));
          end
          if (choosing) begin
            fail($sformatf("run ended inside choice %0d", choices_done));
          end
`ifdef CHEST_CLAIM_TRACE
          trace_end();
`endif
          $display("%s: %0d estimates, %0d outputs, %0d register accesses, %0d cycles",
                   test_name, accepted_total, outputs_total, reg_accesses, cycle);
          $display("BENCH PASS");
          $finish;
        end
        OP_EST: begin
          est_queue[est_tail] = command[40:0];
          est_tail = est_tail + 1;
        end
        OP_DESC: begin
          desc_queue[desc_tail] = argument;
          desc_tail = desc_tail + 1;
        end
        OP_WAIT_IDLE: begin
          wait_idle(int'(argument));
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(argument)) @(posedge clk_core);
        end
        OP_WAIT_EST: begin
          while (accepted_in_segment < int'(argument)) begin
            @(posedge clk_core);
          end
        end
        OP_WAIT_OUT: begin
          while (outputs_in_segment < int'(argument)) begin
            @(posedge clk_core);
          end
        end
        OP_REG_WRITE: begin
          reg_write_task(command[43:32], argument);
        end
        OP_REG_READ: begin
          reg_check(command[43:32], argument, command[47:44], 1'b0);
          if (command[43:32] == ADDR_ID) begin
            tracks_read = int'(argument[15:8]);
          end
        end
        OP_CORE_RESET: begin
          @(posedge clk_core);
          #(period_ns * 0.3);
          $display("core reset at cycle %0d, %0d estimates and %0d outputs into the segment", cycle,
                   accepted_in_segment, outputs_in_segment);
          core_reset_assert(1'b1);
        end
        OP_CORE_RELEASE: begin
          core_reset_release();
          if (command[48]) begin
            reg_check(command[43:32], argument, READ_EXACT, 1'b0);
          end
        end
        OP_REG_RESET: begin
          @(posedge clk_reg);
          #(REG_PERIOD_NS * 0.4);
          $display("register reset at cycle %0d, %0d estimates and %0d outputs into the segment", cycle,
                   accepted_in_segment, outputs_in_segment);
          reg_reset_assert();
        end
        OP_REG_RELEASE: begin
          reg_reset_release();
          if (command[48]) begin
            reg_check(command[43:32], argument, READ_EXACT, 1'b0);
          end
        end
        OP_REC_MODE: begin
          rec_ready_percent = int'(argument);
        end
        OP_EST_MODE: begin
          est_offer_percent = int'(argument);
        end
        OP_FIGURE: begin
          case (command[3:0])
            FIGURE_OCCASION: print_interval_figure("occasion_cycles");
            FIGURE_SAME_CONTEXT: print_interval_figure("same_context_cycles");
            FIGURE_LATENCY: print_latency_figure();
            FIGURE_TRACKS: $display("FIGURE tracks %0d", tracks_read);
            default: fail("unknown figure");
          endcase
        end
        OP_SWEEP: begin
          reset_sweep(int'(command[3:0]), int'(command[23:8]));
        end
        OP_CHOICES: begin
          if (choices_done != int'(command[47:32]) || choices_mixed < int'(argument)) begin
            fail($sformatf("%0d choices with %0d mixed outcomes, expected %0d with at least %0d",
                           choices_done, choices_mixed, command[47:32], argument));
          end
          $display("%0d choices, %0d with a mixed outcome", choices_done, choices_mixed);
        end
        default: begin
          fail($sformatf("unknown command %016h at %0d", command, pointer - 1));
        end
      endcase
    end
  end

endmodule
