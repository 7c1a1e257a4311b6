`timescale 1ns/1fs

module chest_regs_tb;
  import chest_pkg::*;

  localparam realtime CORE_PERIOD = 1.01725;
  localparam realtime REG_PERIOD = 8.138;
  localparam realtime RESET_MIN = 3 * REG_PERIOD;     // also 24 clk_core cycles
  localparam realtime EARLY_ACK_LIMIT = 3 * REG_PERIOD;
  localparam int ACK_LIMIT = 200;                     // clk_reg cycles

  localparam logic [31:0] ID_VALUE = {16'h4345, 8'(TRACKS), 8'h01};
  localparam logic [3:0] GATE_RESET = 4'd2;
  localparam logic [7:0] THRESHOLD_RESET = 8'h40;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ASSOC_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DETECT_CTRL = 12'h008;
  localparam logic [11:0] ADDR_CONTEXT_RESET = 12'h00C;
  localparam logic [11:0] ADDR_MISMATCH_COUNT = 12'h010;
  localparam logic [11:0] ADDR_OCCASION_COUNT = 12'h014;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic core_rst_n;
  logic reg_rst_n;
  realtime reg_phase;

  initial begin
    #(CORE_PERIOD * 0.37);
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = !clk_core;
    end
  end

  initial begin
    reg_phase = REG_PERIOD * real'($urandom_range(0, 9999)) / 10000.0;
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2);
      clk_reg = !clk_reg;
    end
  end

  chest_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  chest_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  cfg_gate;
  logic        cfg_narrow_missed;
  logic [7:0]  cfg_threshold;
  logic [3:0]  context_reset_pending;
  logic [3:0]  context_reset_done = '0;
  logic        mismatch_event = 1'b0;
  logic        occasion_event = 1'b0;
  logic        track_read_valid;
  logic [6:0]  track_read_word;
  logic [2:0]  track_read_chunk;
  logic        track_read_done = 1'b0;
  logic [31:0] track_read_data = '0;

  chest_regs dut (
    .clk_reg               (clk_reg),
    .reg_rst_n             (reg_rst_n),
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .test_enable           (1'b0),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .cfg_gate              (cfg_gate),
    .cfg_narrow_missed     (cfg_narrow_missed),
    .cfg_threshold         (cfg_threshold),
    .context_reset_pending (context_reset_pending),
    .context_reset_done    (context_reset_done),
    .mismatch_event        (mismatch_event),
    .occasion_event        (occasion_event),
    .track_read_valid      (track_read_valid),
    .track_read_word       (track_read_word),
    .track_read_chunk      (track_read_chunk),
    .track_read_done       (track_read_done),
    .track_read_data       (track_read_data)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("%0.3f ns: ERROR %s", $realtime, message);
    errors++;
  endfunction

  // TRACK STORE STAND-IN
  int track_latency_max = 8;
  int track_reads = 0;
  int track_countdown;
  logic track_busy = 1'b0;
  int track_settle = 0;                               // cycles until valid must be low
  logic [6:0] track_word_seen;
  logic [2:0] track_chunk_seen;

  function automatic logic [31:0] track_value(input int word, input int chunk);
    return (32'(word * 8 + chunk) + 32'd1) * 32'h9E37_79B1;
  endfunction

  always @(posedge clk_core) begin
    track_read_done <= 1'b0;
    if (!core_rst_n) begin
      track_busy <= 1'b0;
      track_settle = 0;
    end else if (track_settle == 2) begin
      track_settle = 1;
    end else if (track_settle == 1) begin
      track_settle = 0;
      if (track_read_valid) begin
        fail("track_read_valid still high in the cycle after track_read_done");
      end
    end else if (track_busy) begin
      if (!track_read_valid || track_read_word != track_word_seen || track_read_chunk != track_chunk_seen) begin
        fail("track read request changed before track_read_done");
      end
      if (track_countdown == 0) begin
        track_read_done <= 1'b1;
        track_read_data <= track_value(int'(track_word_seen), int'(track_chunk_seen));
        track_busy <= 1'b0;
        track_settle = 2;
      end else begin
        track_countdown--;
      end
    end else if (track_read_valid) begin
      track_reads <= track_reads + 1;
      track_word_seen <= track_read_word;
      track_chunk_seen <= track_read_chunk;
      if (32'(track_read_word) >= TRACK_WORDS) begin
        fail($sformatf("track read of word %0d outside the store", track_read_word));
      end
      track_countdown = $urandom_range(0, track_latency_max);
      if (track_countdown == 0) begin
        track_read_done <= 1'b1;
        track_read_data <= track_value(int'(track_read_word), int'(track_read_chunk));
        track_settle = 2;
      end else begin
        track_countdown--;
        track_busy <= 1'b1;
      end
    end
  end

  // CONTEXT RESET STAND-IN
  // 0: never done, 1: done some cycles after a bit is pending, 2: done held high on every context
  int intake_mode = 0;
  int intake_delay[4];

  always @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      context_reset_done[c] <= 1'b0;
      if (!core_rst_n) begin
        intake_delay[c] = 0;
      end else if (intake_mode == 2) begin
        context_reset_done[c] <= 1'b1;
      end else if (intake_mode == 1 && context_reset_pending[c] && !context_reset_done[c]) begin
        if (intake_delay[c] == 0) begin
          intake_delay[c] = $urandom_range(1, 40);
        end else if (intake_delay[c] == 1) begin
          context_reset_done[c] <= 1'b1;
          intake_delay[c] = 0;
        end else begin
          intake_delay[c]--;
        end
      end
    end
  end

  // STATUS EVENTS
  // The counts mirror what the counters must hold: counted at an edge out of core reset.
  int event_mode = 0;                                 // 0: quiet, 1: random pulses, 2: held high
  int mismatch_total = 0;
  int occasion_total = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      mismatch_total = 0;
      occasion_total = 0;
    end else begin
      if (mismatch_event && mismatch_total < 65535) begin
        mismatch_total++;
      end
      if (occasion_event) begin
        occasion_total = (occasion_total + 1) % 65536;
      end
    end
    mismatch_event <= (event_mode == 2) || (event_mode == 1 && $urandom_range(0, 3) == 0);
    occasion_event <= (event_mode == 2) || (event_mode == 1 && $urandom_range(0, 5) == 0);
  end

  // HANDSHAKE MONITORS
  // They start once the first reset has cleared the random power-up state.
  bit monitors_on = 1'b0;
  logic reg_reset_before = 1'b0;
  logic req_low_before = 1'b0;
  realtime core_reset_fall = -1000.0;
  realtime ack_rise_time = 0.0;

  always @(posedge clk_reg) begin
    if (monitors_on && reg_reset_before && reg_ack) begin
      fail("reg_ack high after a clk_reg edge in register reset");
    end
    if (monitors_on && req_low_before && !reg_req && reg_ack) begin
      fail("reg_ack did not fall at the first edge with reg_req low");
    end
    reg_reset_before = !rst_reg_n;
    req_low_before = !reg_req;
  end

  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (monitors_on && !reg_req) begin
      fail("reg_ack rose without a request");
    end
    if (!rst_core_n && ($realtime - core_reset_fall) > EARLY_ACK_LIMIT) begin
      fail("reg_ack rose while the core was in reset");
    end
  end

  // REGISTER PORT MASTER
  // Fields are driven at the falling edge, half a clk_reg cycle after the rising one; immediate drives them at once.
  logic [31:0] model_id = ID_VALUE;
  logic [3:0]  model_gate = GATE_RESET;
  logic [7:0]  model_threshold = THRESHOLD_RESET;
  realtime     request_time;
  realtime     access_ack_time;                      // ack of the last completed access
  int          access_edges;                         // clk_reg edges from the one sampling reg_req to the one raising reg_ack

  task automatic scramble_fields();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input bit immediate,
                        output logic [31:0] rdata, output bit completed);
    int cycles;
    completed = 1'b0;
    rdata = 'x;
    if (!immediate) begin
      @(negedge clk_reg);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    request_time = $realtime;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack) begin
        completed = 1'b1;
        rdata = reg_rdata;
        access_ack_time = ack_rise_time;
        access_edges = cycles;
        break;
      end
      cycles++;
      if (cycles > ACK_LIMIT) begin
        fail($sformatf("no ack for address %03h", addr));
        $finish;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    scramble_fields();
    if (completed) begin
      cycles = 0;
      forever begin
        @(posedge clk_reg);
        if (!reg_ack) begin
          break;
        end
        cycles++;
        if (cycles > 2) begin
          fail("reg_ack held after reg_req fell");
          break;
        end
      end
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit completed;
    access(1'b1, addr, wdata, 1'b0, rdata, completed);
    if (!completed) begin
      fail("write abandoned without a reset");
    end
    if (rdata != 32'd0) begin
      fail($sformatf("write to %03h returned read data %08h", addr, rdata));
    end
    case (addr)
      ADDR_ASSOC_CTRL: model_gate = wdata[3:0];
      ADDR_DETECT_CTRL: model_threshold = wdata[7:0];
      default: ;
    endcase
    if (cfg_gate != model_gate || cfg_threshold != model_threshold || cfg_narrow_missed != 1'b0) begin
      fail($sformatf("configuration outputs %h %h %b at the ack, expected %h %h 0", cfg_gate, cfg_threshold,
                     cfg_narrow_missed, model_gate, model_threshold));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    bit completed;
    access(1'b0, addr, 32'($urandom), 1'b0, rdata, completed);
    if (!completed) begin
      fail("read abandoned without a reset");
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(addr, rdata);
    if (rdata != expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  function automatic bit is_track_address(input logic [11:0] addr);
    int word;
    word = (int'(addr) - 'h400) / 32;
    return addr >= 12'h400 && addr[1:0] == 2'b00 && word < TRACK_WORDS;
  endfunction

  // Expected value of a read that no event can change
  function automatic logic [31:0] expected_value(input logic [11:0] addr);
    if (is_track_address(addr)) begin
      return track_value((int'(addr) - 'h400) / 32, int'(addr[4:2]));
    end
    case (addr)
      ADDR_ID: return model_id;
      ADDR_ASSOC_CTRL: return {28'd0, model_gate};
      ADDR_DETECT_CTRL: return {24'd0, model_threshold};
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_model();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_ASSOC_CTRL, {28'd0, model_gate});
    expect_read(ADDR_DETECT_CTRL, {24'd0, model_threshold});
  endtask

  task automatic reset_model();
    model_gate = GATE_RESET;
    model_threshold = THRESHOLD_RESET;
  endtask

  task automatic pulse_reset(input bit core, input bit register, input realtime length);
    if (core) begin
      rst_core_n = 1'b0;
      reset_model();
    end
    if (register) begin
      rst_reg_n = 1'b0;
    end
    #(length);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // TESTS
  task automatic test_reset_values();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_ASSOC_CTRL, {28'd0, GATE_RESET});
    expect_read(ADDR_DETECT_CTRL, {24'd0, THRESHOLD_RESET});
    expect_read(ADDR_CONTEXT_RESET, 32'd0);
    expect_read(ADDR_MISMATCH_COUNT, 32'd0);
    expect_read(ADDR_OCCASION_COUNT, 32'd0);
    if (cfg_gate != GATE_RESET || cfg_threshold != THRESHOLD_RESET || cfg_narrow_missed || context_reset_pending != 4'd0) begin
      fail("configuration outputs differ from their reset values");
    end
  endtask

  // A register access is acknowledged by the flop update at the fourth edge after the one that samples reg_req
  task automatic test_latency();
    logic [31:0] rdata;
    for (int i = 0; i < 40; i++) begin
      read_register(12'($urandom_range(0, 7) * 4), rdata);
      if (access_edges != 5) begin
        fail($sformatf("reg_ack first seen at edge %0d of the access, expected 5", access_edges));
      end
    end
  endtask

  task automatic test_configuration();
    write_register(ADDR_ASSOC_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_ASSOC_CTRL, 32'h0000_000F);
    write_register(ADDR_ASSOC_CTRL, 32'h0000_0015);
    expect_read(ADDR_ASSOC_CTRL, 32'h0000_0005);
    write_register(ADDR_DETECT_CTRL, 32'hFFFF_FF5A);
    expect_read(ADDR_DETECT_CTRL, 32'h0000_005A);
    write_register(ADDR_DETECT_CTRL, 32'h0000_00A7);
    expect_read(ADDR_DETECT_CTRL, 32'h0000_00A7);

    // Read-only and unmapped addresses ignore writes
    write_register(ADDR_ID, 32'h1234_5678);
    write_register(ADDR_MISMATCH_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_OCCASION_COUNT, 32'hFFFF_FFFF);
    write_register(12'h018, 32'hFFFF_FFFF);
    write_register(12'h3FC, 32'hFFFF_FFFF);
    write_register(12'h005, 32'hFFFF_FFFF);
    write_register(12'h00A, 32'hFFFF_FFFF);
    write_register(12'h400, 32'hFFFF_FFFF);
    check_model();
    expect_read(ADDR_MISMATCH_COUNT, 32'd0);
    expect_read(ADDR_OCCASION_COUNT, 32'd0);
    expect_read(12'h018, 32'd0);
    expect_read(12'h3FC, 32'd0);
    expect_read(12'h001, 32'd0);
    expect_read(12'h006, 32'd0);
  endtask

  task automatic test_track_window();
    int reads_before;
    int accesses;
    logic [11:0] last_address;
    reads_before = track_reads;
    accesses = 0;
    last_address = 12'(32'h400 + 32 * (TRACK_WORDS - 1) + 28);
    track_latency_max = 12;
    expect_read(12'h400, track_value(0, 0));
    expect_read(last_address, track_value(TRACK_WORDS - 1, 7));
    accesses += 2;
    for (int i = 0; i < 40; i++) begin
      int word;
      int chunk;
      word = $urandom_range(0, TRACK_WORDS - 1);
      chunk = $urandom_range(0, 7);
      expect_read(12'(32'h400 + 32 * word + 4 * chunk), track_value(word, chunk));
      accesses++;
    end

    // Outside the store, misaligned or written: no track read
    expect_read(12'(32'h400 + 32 * TRACK_WORDS), 32'd0);
    expect_read(12'hFFC, 32'd0);
    expect_read(12'h402, 32'd0);
    write_register(12'h420, 32'hFFFF_FFFF);
    settle(2);
    if (track_reads - reads_before != accesses) begin
      fail($sformatf("%0d track reads for %0d accesses", track_reads - reads_before, accesses));
    end
  endtask

  task automatic test_context_reset();
    int seen;
    intake_mode = 0;
    write_register(ADDR_CONTEXT_RESET, 32'hFFFF_FFF5);
    expect_read(ADDR_CONTEXT_RESET, 32'h0000_0005);
    if (context_reset_pending != 4'b0101) begin
      fail("context_reset_pending does not follow the write");
    end
    write_register(ADDR_CONTEXT_RESET, 32'h0000_0002);
    expect_read(ADDR_CONTEXT_RESET, 32'h0000_0007);
    write_register(ADDR_CONTEXT_RESET, 32'h0000_0000);
    expect_read(ADDR_CONTEXT_RESET, 32'h0000_0007);

    // Each bit clears on its own done pulse
    intake_mode = 1;
    fork
      begin
        int cycles;
        cycles = 0;
        while (context_reset_pending != 4'd0 && cycles < 1000) begin
          @(posedge clk_core);
          cycles++;
        end
      end
    join
    if (context_reset_pending != 4'd0) begin
      fail("pending context resets never cleared");
    end
    expect_read(ADDR_CONTEXT_RESET, 32'd0);
    write_register(ADDR_CONTEXT_RESET, 32'h0000_0008);
    expect_read(ADDR_CONTEXT_RESET, 32'd0);

    // A write in the cycle of a done pulse keeps the bit for one more cycle
    intake_mode = 2;
    settle(2);
    seen = 0;
    fork
      write_register(ADDR_CONTEXT_RESET, 32'h0000_0004);
      begin
        repeat (80 * 8) begin
          @(posedge clk_core);
          if (context_reset_pending[2]) begin
            seen++;
          end
        end
      end
    join
    if (seen != 1) begin
      fail($sformatf("context 2 pending for %0d cycles against a held done, expected 1", seen));
    end
    intake_mode = 0;
    expect_read(ADDR_CONTEXT_RESET, 32'd0);
  endtask

  task automatic test_counters();
    logic [31:0] rdata;

    // Saturation and wrap
    @(posedge clk_core);
    event_mode = 2;
    repeat (65536 + 7) @(posedge clk_core);
    event_mode = 0;
    settle(2);
    expect_read(ADDR_MISMATCH_COUNT, 32'h0000_FFFF);
    expect_read(ADDR_OCCASION_COUNT, 32'(occasion_total));
    if (occasion_total > 20) begin
      fail($sformatf("occasion count did not wrap: %0d", occasion_total));
    end

    // Reads while events arrive return a count between the request and the ack
    pulse_reset(1'b1, 1'b0, RESET_MIN);
    settle(4);
    event_mode = 1;
    for (int i = 0; i < 30; i++) begin
      int low;
      logic [11:0] addr;
      addr = (i % 2 == 0) ? ADDR_MISMATCH_COUNT : ADDR_OCCASION_COUNT;
      low = (i % 2 == 0) ? mismatch_total : occasion_total;
      read_register(addr, rdata);
      if (int'(rdata) < low || int'(rdata) > ((i % 2 == 0) ? mismatch_total : occasion_total)) begin
        fail($sformatf("counter %03h read %0d outside [%0d, now]", addr, rdata, low));
      end
    end
    event_mode = 0;
    settle(2);
    expect_read(ADDR_MISMATCH_COUNT, 32'(mismatch_total));
    expect_read(ADDR_OCCASION_COUNT, 32'(occasion_total));
  endtask

  task automatic test_random_traffic(input int count);
    logic [31:0] rdata;
    bit completed;
    intake_mode = 0;
    for (int i = 0; i < count; i++) begin
      logic [11:0] addr;
      logic write;
      logic [31:0] wdata;
      case ($urandom_range(0, 3))
        0: addr = 12'($urandom_range(0, 5) * 4);
        1: addr = 12'(32'h400 + $urandom_range(0, 32 * TRACK_WORDS - 1) * 4);
        default: addr = 12'($urandom);
      endcase
      if (addr == ADDR_CONTEXT_RESET) begin
        addr = ADDR_ASSOC_CTRL;
      end
      write = 1'($urandom);
      wdata = $urandom;
      track_latency_max = $urandom_range(0, 20);
      if (write) begin
        write_register(addr, wdata);
      end else if (addr != ADDR_MISMATCH_COUNT && addr != ADDR_OCCASION_COUNT) begin
        access(1'b0, addr, wdata, 1'b0, rdata, completed);
        if (!completed || rdata != expected_value(addr)) begin
          fail($sformatf("random read %03h gave %08h, expected %08h", addr, rdata, expected_value(addr)));
        end
      end
    end
  endtask

  // One transfer, with a reset of one domain or both starting a given number of clk_core cycles after the request
  task automatic reset_during_transfer(input bit core, input bit register, input int offset, input int kind);
    logic [31:0] rdata;
    logic [31:0] after;
    logic [31:0] fresh_rdata;
    logic [7:0] previous;
    logic [7:0] value;
    logic [3:0] gate;
    logic [11:0] track_address;
    logic [11:0] fresh_address;
    bit completed;
    bit fresh_completed;
    realtime fall;
    realtime ack_time;
    int word;

    value = 8'($urandom);
    while (value == THRESHOLD_RESET) begin
      value = 8'($urandom);
    end
    previous = value ^ 8'h81;
    write_register(ADDR_DETECT_CTRL, {24'd0, previous});
    gate = 4'($urandom_range(3, 15));
    write_register(ADDR_ASSOC_CTRL, {28'd0, gate});
    word = $urandom_range(0, TRACK_WORDS - 1);
    track_address = 12'(32'h400 + 32 * word + 4 * $urandom_range(0, 7));
    fresh_address = track_address ^ 12'h020;
    track_latency_max = (kind == 2) ? 100 : 4;
    fresh_completed = 1'b1;

    fork
      begin
        case (kind)
          0: access(1'b1, ADDR_DETECT_CTRL, {24'd0, value}, 1'b0, rdata, completed);
          1: access(1'b0, ADDR_DETECT_CTRL, 32'($urandom), 1'b0, rdata, completed);
          default: access(1'b0, track_address, 32'($urandom), 1'b0, rdata, completed);
        endcase
        ack_time = access_ack_time;
      end
      begin
        @(negedge clk_reg);
        #(offset * CORE_PERIOD + CORE_PERIOD * real'($urandom_range(0, 999)) / 1000.0);
        fall = $realtime;
        pulse_reset(core, register, RESET_MIN);

        // The register-side master was reset too and asks again at once
        if (register) begin
          access(1'b0, fresh_address, 32'($urandom), 1'b1, fresh_rdata, fresh_completed);
        end
      end
    join

    if (register && (!fresh_completed || fresh_rdata != expected_value(fresh_address))) begin
      fail($sformatf("first access after the reset gave %08h, expected %08h", fresh_rdata, expected_value(fresh_address)));
    end
    if (register && completed && ack_time > fall) begin
      fail("a transfer completed across a register reset");
    end
    if (kind == 2 && completed && rdata != track_value(word, int'(track_address[4:2]))) begin
      fail($sformatf("track read across a reset gave %08h", rdata));
    end

    read_register(ADDR_DETECT_CTRL, after);
    if (core) begin
      if (kind == 0 && completed) begin
        if (ack_time > fall + EARLY_ACK_LIMIT && after != {24'd0, value}) begin
          fail($sformatf("write pending across a core reset lost: %02h", after[7:0]));
        end
        if (after != {24'd0, value} && after != {24'd0, THRESHOLD_RESET}) begin
          fail($sformatf("threshold %02h after a write across a core reset", after[7:0]));
        end
      end else if (after != {24'd0, THRESHOLD_RESET}) begin
        fail($sformatf("threshold %02h after a core reset", after[7:0]));
      end
      if (kind == 1 && completed) begin
        if (ack_time > fall + EARLY_ACK_LIMIT ? rdata != {24'd0, THRESHOLD_RESET} : rdata != {24'd0, previous}) begin
          fail($sformatf("read across a core reset gave %08h", rdata));
        end
      end
      expect_read(ADDR_ASSOC_CTRL, {28'd0, GATE_RESET});
    end else begin
      if (kind == 0 && after != {24'd0, value} && after != {24'd0, previous}) begin
        fail($sformatf("threshold %02h after an abandoned write", after[7:0]));
      end
      if (kind != 0 && after != {24'd0, previous}) begin
        fail($sformatf("threshold %02h after a register reset", after[7:0]));
      end
      expect_read(ADDR_ASSOC_CTRL, {28'd0, gate});
    end
    model_threshold = after[7:0];
    model_gate = core ? GATE_RESET : gate;
  endtask

  // A request raised in the first cycle after a core reset ends
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    bit completed;
    write_register(ADDR_DETECT_CTRL, 32'h0000_0033);
    fork
      pulse_reset(1'b1, 1'b0, RESET_MIN);
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        @(posedge clk_core);
        access(1'b1, ADDR_DETECT_CTRL, 32'h0000_0077, 1'b1, rdata, completed);
      end
    join
    model_threshold = 8'h77;
    check_model();
  endtask

  // A long core reset with a request pending all through it
  task automatic long_core_reset();
    logic [31:0] rdata;
    bit completed;
    fork
      begin
        #(REG_PERIOD * 2);
        pulse_reset(1'b1, 1'b0, 20 * REG_PERIOD);
      end
      begin
        #(REG_PERIOD * 3);
        access(1'b1, ADDR_DETECT_CTRL, 32'h0000_0091, 1'b0, rdata, completed);
      end
    join
    if (ack_rise_time < request_time + 20 * REG_PERIOD) begin
      fail("a write was acknowledged during a long core reset");
    end
    model_threshold = 8'h91;
    check_model();
  endtask

  // A long register reset leaves the core registers alone
  task automatic long_register_reset();
    write_register(ADDR_DETECT_CTRL, 32'h0000_0024);
    write_register(ADDR_ASSOC_CTRL, 32'h0000_0009);
    write_register(ADDR_CONTEXT_RESET, 32'h0000_0006);
    pulse_reset(1'b0, 1'b1, 20 * REG_PERIOD);
    check_model();
    expect_read(ADDR_CONTEXT_RESET, 32'h0000_0006);
    pulse_reset(1'b1, 1'b0, RESET_MIN);
    expect_read(ADDR_CONTEXT_RESET, 32'd0);
  endtask

  initial begin
    int seed;
    int sweep_kind;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scramble_fields();
    reg_req = 1'b0;

    // Both resets at the minimum length from the random power-up state
    #(REG_PERIOD * real'($urandom_range(4, 12)) + CORE_PERIOD * real'($urandom_range(0, 999)) / 1000.0);
    pulse_reset(1'b1, 1'b1, RESET_MIN);
    monitors_on = 1'b1;
    test_reset_values();

    test_latency();
    test_configuration();
    test_track_window();
    test_context_reset();
    test_counters();
    reset_model();
    pulse_reset(1'b1, 1'b1, RESET_MIN);
    test_random_traffic(150);
    check_model();

    access_after_core_reset();
    long_core_reset();
    long_register_reset();

    // Reset sweep over each clk_core cycle of a transfer
    for (int offset = 0; offset < 72; offset++) begin
      sweep_kind = $urandom_range(0, 2);
      reset_during_transfer(1'b1, 1'b0, offset, sweep_kind);
      reset_during_transfer(1'b0, 1'b1, offset, sweep_kind);
      reset_during_transfer(1'b1, 1'b1, offset, sweep_kind);
    end
    for (int offset = 0; offset < 600; offset += 7) begin
      reset_during_transfer(1'b0, 1'b1, offset, 2);
      reset_during_transfer(1'b1, 1'b0, offset, 2);
    end

    test_random_traffic(50);
    check_model();
    if (errors == 0) begin
      $display("PASS chest_regs seed %0d", seed);
    end else begin
      $display("FAIL chest_regs seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL chest_regs: watchdog");
    $finish;
  end

endmodule
