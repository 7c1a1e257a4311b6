// Intake unit bench: stream, descriptors and events from files, transform and fitter side emulated.
module intake_tb;
  import chest_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT
  logic            est_valid = 1'b0;
  logic            est_ready;
  logic [31:0]     est_data = '0;
  logic [2:0]      est_antenna = '0;
  logic [1:0]      est_context = '0;
  logic            est_last = 1'b0;
  logic            desc_valid = 1'b0;
  logic            desc_ready;
  logic [31:0]     desc_data = '0;
  logic [3:0]      cfg_gate = 4'd2;
  logic            cfg_narrow_missed = 1'b0;
  logic [7:0]      cfg_threshold = 8'h40;
  logic [3:0]      context_reset_pending = '0;
  logic [3:0]      context_reset_done;
  logic            track_clear_valid;
  logic [1:0]      track_clear_context;
  logic            inv_valid;
  logic            inv_ready = 1'b0;
  logic [31:0]     inv_data;
  logic            inv_frame_end;
  frame_tag_t      inv_tag;
  occasion_t [3:0] occasion_table;
  logic [3:0]      occasion_complete;
  logic            fit_done = 1'b0;
  logic [1:0]      fit_done_occasion = '0;
  logic            forward_done = 1'b0;
  logic [1:0]      forward_done_occasion = '0;
  logic            mismatch_event;

  chest_intake dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .est_valid             (est_valid),
    .est_ready             (est_ready),
    .est_data              (est_data),
    .est_antenna           (est_antenna),
    .est_context           (est_context),
    .est_last              (est_last),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .cfg_gate              (cfg_gate),
    .cfg_narrow_missed     (cfg_narrow_missed),
    .cfg_threshold         (cfg_threshold),
    .context_reset_pending (context_reset_pending),
    .context_reset_done    (context_reset_done),
    .track_clear_valid     (track_clear_valid),
    .track_clear_context   (track_clear_context),
    .inv_valid             (inv_valid),
    .inv_ready             (inv_ready),
    .inv_data              (inv_data),
    .inv_frame_end         (inv_frame_end),
    .inv_tag               (inv_tag),
    .occasion_table        (occasion_table),
    .occasion_complete     (occasion_complete),
    .fit_done              (fit_done),
    .fit_done_occasion     (fit_done_occasion),
    .forward_done          (forward_done),
    .forward_done_occasion (forward_done_occasion),
    .mismatch_event        (mismatch_event)
  );

  // STIMULUS
  logic [47:0] est_memory [65536];      // pause before the estimate in [47:40]
  logic [31:0] desc_memory [256];
  logic [39:0] event_memory [256];
  int est_total;
  int desc_total;
  int event_total;
  int est_gap;
  int ready_percent;
  int reset_at;
  int seed;

  int est_index = 0;
  int desc_index = 0;
  int event_index = 0;
  int cycle = 0;
  int idle_cycles = 0;
  int est_pause = 0;
  bit reset_done = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("est_total=%d", est_total)) est_total = 0;
    if (!$value$plusargs("desc_total=%d", desc_total)) desc_total = 0;
    if (!$value$plusargs("event_total=%d", event_total)) event_total = 0;
    if (!$value$plusargs("est_gap=%d", est_gap)) est_gap = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("dir=%s", path)) path = ".";
    $readmemh({path, "/est.hex"}, est_memory);
    if (desc_total > 0) $readmemh({path, "/desc.hex"}, desc_memory);
    if (event_total > 0) $readmemh({path, "/event.hex"}, event_memory);
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Estimates start once the descriptor queue has filled. They wait for an event at their index until every earlier estimate has left the queue.
  logic event_due;
  logic drained;

  assign event_due = (event_index < event_total) && (int'(event_memory[event_index][39:20]) <= est_index);
  assign drained = !est_valid && (dut.u_est_queue.count == '0) && !dut.u_est_queue.capture_valid
                 && !dut.admitted;

  // CORE RESET IN MID-TRAFFIC
  // The stream goes on from where the reset found it; what was queued inside is lost.
  logic rst_n_seen = 1'b0;
  int est_start = 40;

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (cycle == reset_at) begin
      rst_n <= 1'b0;
    end
    if (reset_at > 0 && cycle == reset_at + 24) begin
      rst_n <= 1'b1;
      est_start <= cycle + 40;
      $display("CORE_RESET %0d %0d", est_index, desc_index);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && est_valid && est_ready) begin
      est_index <= est_index + 1;
    end
    if (!rst_n && desc_valid && desc_ready) begin
      desc_index <= desc_index + 1;
    end
    if (!rst_n) begin
      est_valid <= 1'b0;
      desc_valid <= 1'b0;
    end
    if (!rst_n) begin
      context_reset_pending <= '0;
    end
    if (rst_n) begin
      // ESTIMATES
      if (est_valid && est_ready) begin
        est_index <= est_index + 1;
      end
      if (!est_valid || est_ready) begin
        int next;
        next = (est_valid && est_ready) ? est_index + 1 : est_index;
        est_valid <= 1'b0;
        if (est_valid && est_ready) begin
          est_pause = int'(est_memory[next][47:40]);
        end
        if (est_pause > 0) begin
          est_pause = est_pause - 1;
        end else if (next < est_total && cycle > est_start
                     && !((event_index < event_total) && (int'(event_memory[event_index][39:20]) <= next))
                     && ($urandom_range(99) >= est_gap)) begin
          est_valid <= 1'b1;
          {est_last, est_context, est_antenna, est_data} <= est_memory[next][37:0];
        end
      end

      // EVENTS
      if (event_due && drained) begin
        if (event_memory[event_index][19:16] == 4'd1) begin
          cfg_threshold <= event_memory[event_index][7:0];
          cfg_gate <= event_memory[event_index][11:8];
          cfg_narrow_missed <= event_memory[event_index][12];
        end else begin
          context_reset_pending[event_memory[event_index][1:0]] <= 1'b1;
        end
        event_index <= event_index + 1;
      end
      for (int c = 0; c < 4; c++) begin
        if (context_reset_done[c]) begin
          context_reset_pending[c] <= 1'b0;
          $display("RESET_DONE %0d %0d %0d", c, track_clear_valid, track_clear_context);
        end
      end

      // DESCRIPTORS
      if (desc_valid && desc_ready) begin
        desc_index <= desc_index + 1;
      end
      if (!desc_valid || desc_ready) begin
        int next;
        next = (desc_valid && desc_ready) ? desc_index + 1 : desc_index;
        desc_valid <= next < desc_total;
        desc_data <= desc_memory[next];
      end

      // TRANSFORM SIDE
      inv_ready <= $urandom_range(99) < ready_percent;
      if (inv_valid && inv_ready) begin
        $display("SAMPLE %08x %0d %0d %0d %0d %0d %0d %0d %0d %0d", inv_data, inv_frame_end, inv_tag.occasion,
                 inv_tag.frame, inv_tag.last_frame, inv_tag.antenna, inv_tag.context_tag, inv_tag.count,
                 inv_tag.region_context, inv_tag.region_slot);
      end
      if (mismatch_event) begin
        $display("MISMATCH");
      end
    end
  end

  // FITTER SIDE
  // Occasion k is released once k+1 has started; its fit ends then, or earlier after a quiet spell.
  int started [$];
  int last_started = -1;
  int release_wait = 0;
  logic [3:0] fit_sent = '0;

  always @(posedge clk) begin
    fit_done <= 1'b0;
    forward_done <= 1'b0;
    if (!rst_n) begin
      started.delete();
      last_started <= -1;
      release_wait <= 0;
      fit_sent <= '0;
    end else begin
      if (inv_valid && inv_ready && int'(inv_tag.occasion) != last_started) begin
        last_started <= int'(inv_tag.occasion);
        started.push_back(int'(inv_tag.occasion));
      end
      idle_cycles <= (inv_valid && inv_ready) ? 0 : idle_cycles + 1;

      if (started.size() >= 2 && occasion_complete[started[0]]) begin
        if (release_wait == 0) begin
          release_wait <= 8 + $urandom_range(20);
        end else if (release_wait == 1) begin
          release_wait <= 0;
          if (!fit_sent[started[0]]) begin
            fit_done <= 1'b1;
            fit_done_occasion <= 2'(started[0]);
          end
          fit_sent[started[0]] <= 1'b0;
          forward_done <= 1'b1;
          forward_done_occasion <= 2'(started[0]);
          void'(started.pop_front());
        end else begin
          release_wait <= release_wait - 1;
        end
      end else if (started.size() >= 1 && occasion_complete[started[0]] && idle_cycles == 300
                   && !fit_sent[started[0]]) begin
        fit_done <= 1'b1;
        fit_done_occasion <= 2'(started[0]);
        fit_sent[started[0]] <= 1'b1;
      end
    end
  end

  // RECORDS
  logic [3:0] complete_seen = '0;

  always @(posedge clk) begin
    complete_seen <= occasion_complete;
    for (int id = 0; id < 4; id++) begin
      if (occasion_complete[id] && !complete_seen[id]) begin
        occasion_t r;
        r = occasion_table[id];
        $write("RECORD %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", id, r.bundled, r.mismatch, r.context_id,
               r.subcarriers, r.frames, r.region_context, r.region_slot, r.history, r.gate, r.narrow_missed,
               r.threshold);
        for (int f = 0; f < 8; f++) begin
          if (f < int'(r.frames)) begin
            $write(" %0d:%0d:%0d", r.frame_info[f].antenna, r.frame_info[f].context_tag, r.frame_info[f].count);
          end
        end
        $write("\n");
      end
    end
  end

  // FRAME BOUNDARY GAPS
  // The intake decides the next frame in the cycle before the 256th sample shows. A frame of 256 estimates decides
  // from the entry behind the queue head, so its next estimate counts when it was accepted two edges before the sample
  // shows (it is then in the capture flop). A padded frame decides from the head, which takes three edges. When the
  // estimate counts, the next cycle with inv_ready high must carry a sample.
  int accept_edge [65536];
  int consumed = 0;               // estimates of the frames issued since reset
  int end_shown = -1;             // first edge of the waiting 256th sample
  bit gap_check = 1'b0;
  int gap_from = 0;
  int gap_estimate = 0;
  frame_tag_t gap_tag;
  int boundaries = 0;
  int boundaries_capture = 0;     // frames of 256 whose next estimate was in the capture flop only
  int boundaries_head = 0;        // padded frames whose next estimate had just been queued
  int boundaries_late = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      consumed <= est_index;
      end_shown <= -1;
      gap_check <= 1'b0;
    end else begin
      int shown;
      int next;
      int due;
      if (est_valid && est_ready) begin
        accept_edge[est_index] <= cycle;
      end

      if (gap_check && inv_ready) begin
        gap_check <= 1'b0;
        if (!inv_valid) begin
          $write("ERROR gap after frame %0d of occasion %0d (%0d estimates): ", gap_tag.frame, gap_tag.occasion,
                 gap_tag.count);
          $display("256th sample taken at %0d, estimate %0d accepted at %0d, no sample at %0d", gap_from, gap_estimate,
                   accept_edge[gap_estimate], cycle);
        end
      end

      shown = (end_shown >= 0) ? end_shown : cycle;
      if (inv_valid && inv_frame_end && !inv_ready) begin
        end_shown <= shown;
      end
      if (inv_valid && inv_frame_end && inv_ready) begin
        next = consumed + int'(inv_tag.count);
        due = shown - ((int'(inv_tag.count) == 256) ? 2 : 3);
        consumed <= next;
        end_shown <= -1;
        if (!inv_tag.last_frame && next < est_index && accept_edge[next] <= due) begin
          gap_check <= 1'b1;
          gap_from <= cycle;
          gap_estimate <= next;
          gap_tag <= inv_tag;
          boundaries <= boundaries + 1;
          if (accept_edge[next] == due && int'(inv_tag.count) == 256) begin
            boundaries_capture <= boundaries_capture + 1;
          end
          if (accept_edge[next] == due && int'(inv_tag.count) != 256) begin
            boundaries_head <= boundaries_head + 1;
          end
        end else if (!inv_tag.last_frame) begin
          boundaries_late <= boundaries_late + 1;
        end
      end
    end
  end

  // PORT CHECKS AND END
  always @(posedge clk) begin
    if (!rst_n && !rst_n_seen && (est_ready || desc_ready || inv_valid) && cycle > 1) begin
      $display("ERROR port ready or valid in reset");
    end
    if (rst_n && idle_cycles > 3000) begin
      $display("BOUNDARIES %0d %0d %0d %0d", boundaries, boundaries_capture, boundaries_head, boundaries_late);
      $display("DONE %0d", cycle);
      $finish;
    end
    if (cycle > 2000000) begin
      $display("ERROR watchdog");
      $finish;
    end
  end

endmodule
