// Unit bench of the association: plays an occasion script and logs claim events, fit lists and track registers.
module assoc_tb;
  import chest_pkg::*;

  // DUT PORTS
  logic                                 clk;
  logic                                 rst_n;
  logic                                 taps_valid;
  logic [1:0]                           taps_occasion;
  logic [TAP_COUNT_W-1:0]               taps_count;
  logic [TRACKS-1:0][BIN_W-1:0]         taps_bin;
  logic                                 taps_release;
  occasion_t [3:0]                      occasion_table;
  logic                                 track_clear_valid;
  logic [1:0]                           track_clear_context;
  logic                                 fit_list_valid;
  logic [1:0]                           fit_list_occasion;
  logic [TAP_COUNT_W-1:0]               fit_list_count;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] fit_list_track;
  logic [TRACKS-1:0][BIN_W-1:0]         fit_list_bin;
  logic [TRACKS-1:0][7:0]               fit_list_presence;
  logic                                 fit_done;
  logic                                 narrow_enable;

  `DUT dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .taps_valid          (taps_valid),
    .taps_occasion       (taps_occasion),
    .taps_count          (taps_count),
    .taps_bin            (taps_bin),
    .taps_release        (taps_release),
    .occasion_table      (occasion_table),
`ifdef CHEST_REVB
    .cfg_narrow_missed   (narrow_enable),
`endif
    .track_clear_valid   (track_clear_valid),
    .track_clear_context (track_clear_context),
    .fit_list_valid      (fit_list_valid),
    .fit_list_occasion   (fit_list_occasion),
    .fit_list_count      (fit_list_count),
    .fit_list_track      (fit_list_track),
    .fit_list_bin        (fit_list_bin),
    .fit_list_presence   (fit_list_presence),
    .fit_done            (fit_done)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // SCRIPT
  string script_name;
  string log_name;
  int    script;
  int    log_file;
  int    items;
  string kind;
  int    sequence_number;

  int occasion;
  int context_id;
  int bundled;
  int gate;
  int narrow;
  int switch_cycle;
  int count;
  int gap;
  int done_delay;
  int clear_context;
  int clear_cycle;
  int tap_bins [TRACKS];

  // PLAY STATE
  int now;
  int start_time;
  int started;
  int listed;
  int released;
  int done_wait;
  int drop_taps;

  // One cycle: drive at the falling edge, then let the unit settle before sampling.
  task automatic step();
    @(negedge clk);
    now++;
    fit_done = 1'b0;
    track_clear_valid = 1'b0;
    if (done_wait > 0) begin
      done_wait--;
      if (done_wait == 0) begin
        fit_done = 1'b1;
        $fdisplay(log_file, "D %0d", now);
      end
    end
    if (drop_taps) begin
      taps_valid = 1'b0;
      drop_taps = 0;
    end
    if (started && !listed && clear_context < CONTEXTS && now - start_time == clear_cycle) begin
      track_clear_valid = 1'b1;
      track_clear_context = 2'(clear_context);
    end
    if (started && !listed && switch_cycle > 0 && now - start_time == switch_cycle) begin
      narrow_enable = ~narrow_enable;
    end
    #0.25;
  endtask

  task automatic log_events(input int cycle);
    for (int i = 0; i < TRACKS; i++) begin
      if (dut.claim[i]) begin
        $fdisplay(log_file, "T %0d %0d %0d %0d claim", sequence_number, cycle, dut.tap_q, i);
      end
      if (dut.open[i]) begin
        $fdisplay(log_file, "T %0d %0d %0d %0d open", sequence_number, cycle, dut.tap_q, i);
      end
      if (dut.replace[i]) begin
        $fdisplay(log_file, "T %0d %0d %0d %0d replace", sequence_number, cycle, dut.tap_q, i);
      end
    end
  endtask

  task automatic log_fit_list(input int cycle);
    $fdisplay(log_file, "L %0d %0d %0d %0d", sequence_number, cycle, fit_list_count, fit_list_occasion);
    for (int k = 0; k < int'(fit_list_count); k++) begin
      $fdisplay(log_file, "F %0d %0d %0d %0d %0d", sequence_number, k, fit_list_track[k], fit_list_bin[k],
                fit_list_presence[k]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int i = 0; i < TRACKS; i++) begin
        if (dut.bank_valid[c][i]) begin
          $fdisplay(log_file, "S %0d %0d %0d %0d %0d", sequence_number, c, i, dut.bank_delay[c][i],
                    dut.bank_presence[c][i]);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("script=%s", script_name)) begin
      $fatal(1, "no +script");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    script = $fopen(script_name, "r");
    log_file = $fopen(log_name, "w");
    if (script == 0 || log_file == 0) begin
      $fatal(1, "cannot open the script or the log");
    end

    // RESET
    now = 0;
    started = 0;
    listed = 0;
    done_wait = 0;
    drop_taps = 0;
    clear_context = CONTEXTS;
    switch_cycle = 0;
    narrow_enable = 1'b0;
    rst_n = 1'b0;
    taps_valid = 1'b0;
    taps_occasion = '0;
    taps_count = '0;
    taps_bin = '0;
    track_clear_valid = 1'b0;
    track_clear_context = '0;
    fit_done = 1'b0;
    for (int o = 0; o < 4; o++) begin
      occasion_table[o] = occasion_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end
    repeat (4) step();
    rst_n = 1'b1;
    step();

    sequence_number = 0;
    while (!$feof(script)) begin
      items = $fscanf(script, "%s", kind);
      if (items != 1) begin
        break;
      end

      // CLEAR BETWEEN ASSOCIATIONS
      if (kind == "C") begin
        items = $fscanf(script, "%d", clear_context);
        step();
        track_clear_valid = 1'b1;
        track_clear_context = 2'(clear_context);
        $fdisplay(log_file, "C %0d %0d", clear_context, now);
        clear_context = CONTEXTS;
        continue;
      end

      // OCCASION
      items = $fscanf(script, "%d %d %d %d %d %d %d %d %d %d %d", occasion, context_id, bundled, gate, narrow,
                      switch_cycle, count, gap, done_delay, clear_context, clear_cycle);
      for (int t = 0; t < TRACKS; t++) begin
        items = $fscanf(script, "%d", tap_bins[t]);
      end
      repeat (gap) step();

      step();
      occasion_table[occasion] = occasion_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      occasion_table[occasion].bundled = 1'(bundled);
      occasion_table[occasion].context_id = 2'(context_id);
      occasion_table[occasion].gate = 4'(gate);
`ifndef CHEST_REVB
      occasion_table[occasion].narrow_missed = 1'(narrow);
`endif
      narrow_enable = 1'(narrow);
      taps_valid = 1'b1;
      taps_occasion = 2'(occasion);
      taps_count = TAP_COUNT_W'(count);
      for (int t = 0; t < TRACKS; t++) begin
        taps_bin[t] = BIN_W'(tap_bins[t]);
      end
      $fdisplay(log_file, "P %0d %0d", sequence_number, now);
      started = 0;
      listed = 0;
      released = 0;
      start_time = now;
      #0.1;

      while (1) begin
        if (!started && dut.start) begin
          started = 1;
          start_time = now;
          $fdisplay(log_file, "B %0d %0d", sequence_number, now);
        end
        if (started) begin
          log_events(now - start_time);
          if (track_clear_valid) begin
            $fdisplay(log_file, "M %0d %0d %0d", sequence_number, track_clear_context, now - start_time);
          end
          if (taps_release) begin
            if (released) begin
              $fatal(1, "taps_release held for more than a cycle");
            end
            released = 1;
            drop_taps = 1;
            $fdisplay(log_file, "R %0d %0d", sequence_number, now - start_time);
          end
          if (fit_list_valid && !listed) begin
            listed = 1;
            log_fit_list(now - start_time);
            done_wait = done_delay;
            break;
          end
          if (now - start_time > 200) begin
            $fatal(1, "association %0d did not finish", sequence_number);
          end
        end else if (now > start_time + 100000) begin
          $fatal(1, "association %0d did not start", sequence_number);
        end
        step();
      end
      started = 0;
      sequence_number++;
    end

    // Let the last fit list go
    repeat (done_wait + 3) step();
    $fdisplay(log_file, "E %0d", sequence_number);
    $fclose(log_file);
    $display("assoc_tb: %0d associations played", sequence_number);
    $finish;
  end

endmodule
