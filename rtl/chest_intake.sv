// Estimate intake: occasion framing, admission, profile region choice and occasion records.
module chest_intake
  import chest_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // LS estimates
  input  logic            est_valid,
  output logic            est_ready,
  input  logic [31:0]     est_data,
  input  logic [2:0]      est_antenna,
  input  logic [1:0]      est_context,
  input  logic            est_last,

  // Occasion descriptors
  input  logic            desc_valid,
  output logic            desc_ready,
  input  logic [31:0]     desc_data,

  // Configuration and context reset
  input  logic [3:0]      cfg_gate,
  input  logic            cfg_narrow_missed,
  input  logic [7:0]      cfg_threshold,
  input  logic [3:0]      context_reset_pending,
  output logic [3:0]      context_reset_done,
  output logic            track_clear_valid,
  output logic [1:0]      track_clear_context,

  // Inverse feed of the transform
  output logic            inv_valid,
  input  logic            inv_ready,
  output logic [31:0]     inv_data,
  output logic            inv_frame_end,
  output frame_tag_t      inv_tag,

  // Occasion records
  output occasion_t [3:0] occasion_table,
  output logic [3:0]      occasion_complete,
  input  logic            fit_done,
  input  logic [1:0]      fit_done_occasion,
  input  logic            forward_done,
  input  logic [1:0]      forward_done_occasion,
  output logic            mismatch_event
);

  // INPUT QUEUES
  localparam int EST_W = 38;
  localparam int DESC_W = 11;

  logic             est_head_valid;
  logic [EST_W-1:0] est_head;
  logic             est_pop;
  logic [31:0]      head_data;
  logic [2:0]       head_antenna;
  logic [1:0]       head_context;
  logic             head_last;
  logic             behind_valid;
  logic [EST_W-1:0] behind;
  logic [2:0]       behind_antenna;
  logic [1:0]       behind_context;

  chest_intake_queue #(
    .WIDTH (EST_W),
    .DEPTH (4)
  ) u_est_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (est_valid),
    .in_ready     (est_ready),
    .in_data      ({est_last, est_context, est_antenna, est_data}),
    .head_valid   (est_head_valid),
    .head_data    (est_head),
    .pop          (est_pop),
    .behind_valid (behind_valid),
    .behind_data  (behind),
    .entries      (),
    .entry_valid  (),
    .head_pointer ()
  );

  assign head_data = est_head[31:0];
  assign head_antenna = est_head[34:32];
  assign head_context = est_head[36:35];
  assign head_last = est_head[37];
  assign behind_antenna = behind[34:32];
  assign behind_context = behind[36:35];

  logic                        desc_head_valid;
  logic [DESC_W-1:0]           desc_head;
  logic                        desc_pop;
  logic [3:0][DESC_W-1:0]      desc_entries;
  logic [3:0]                  desc_entry_valid;
  logic [1:0]                  desc_head_pointer;

  chest_intake_queue #(
    .WIDTH (DESC_W),
    .DEPTH (4)
  ) u_desc_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (desc_valid),
    .in_ready    (desc_ready),
    .in_data     (desc_data[DESC_W-1:0]),
    .head_valid  (desc_head_valid),
    .head_data   (desc_head),
    .pop         (desc_pop),
    .entries     (desc_entries),
    .entry_valid (desc_entry_valid),
    .head_pointer (desc_head_pointer)
  );

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    ZERO,
    NEXT
  } state_t;

  state_t      state;
  logic [7:0]  position;          // next sample of the frame, 0..255
  logic [8:0]  count;             // estimates in the frame so far
  logic [2:0]  frame_index;
  logic [2:0]  frame_antenna;
  logic [1:0]  frame_context;
  logic        frame_last;
  logic [1:0]  occasion_id;
  logic [1:0]  next_id;
  logic [1:0]  region_context;
  logic [2:0]  region_slot;
  logic [8:0]  limit;
  logic [1:0]  occasion_context;
  logic [7:0]  occasion_subcarriers;
  logic        occasion_bundled;  // bundled descriptor, not a fragment
  logic        mismatch_seen;
  logic        occasion_ended;
  logic        admitted;          // an admitted occasion waits to start

  // Descriptor kept for fragments
  logic        kept_valid;
  logic [7:0]  kept_subcarriers;
  logic [1:0]  kept_context;

  // Per context
  logic [3:0][2:0] ring_pointer;
  logic [3:0][3:0] history;
  logic [3:0][1:0] borrow_rank;   // 0 = least recently borrowed
  logic [3:0]      reset_wait;    // done was pulsed last cycle, so the pending bit is stale

  // Per occasion
  occasion_t [3:0] records;
  logic [3:0]      live;
  logic [3:0]      fit_ended;
  logic [3:0]      complete;

  assign occasion_table = records;
  assign occasion_complete = complete;

  // OCCUPANCY OF CONTEXTS
  logic [3:0] region_live;        // a live occasion writes this context's region
  logic [3:0] region_busy;        // ... and its fit has not ended
  logic [3:0] context_busy;       // descriptor or region context of an occasion whose fit has not ended

  always_comb begin
    region_live = '0;
    region_busy = '0;
    context_busy = '0;
    for (int id = 0; id < 4; id++) begin
      if (live[id]) begin
        region_live[records[id].region_context] = 1'b1;
      end
      if (live[id] && !fit_ended[id]) begin
        region_busy[records[id].region_context] = 1'b1;
        context_busy[records[id].region_context] = 1'b1;
        context_busy[records[id].context_id] = 1'b1;
      end
    end
  end

  // Queue position of each context's next bundled descriptor, 4 when none waits
  logic [3:0][2:0] next_use;

  always_comb begin
    next_use = {4{3'd4}};
    for (int position = 3; position >= 0; position--) begin
      logic [1:0]        index;
      logic [DESC_W-1:0] entry;
      index = desc_head_pointer + 2'(position);
      entry = desc_entries[index];
      if (desc_entry_valid[index] && entry[10]) begin
        next_use[entry[9:8]] = 3'(position);
      end
    end
  end

  // CONTEXT RESET
  logic [3:0] pending;
  logic [3:0] reset_candidate;
  logic       reset_apply;
  logic [1:0] reset_context;

  assign pending = context_reset_pending & ~reset_wait;
  assign reset_candidate = pending & ~context_busy;
  assign reset_apply = !admitted && (reset_candidate != '0);

  always_comb begin
    reset_context = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (reset_candidate[c]) begin
        reset_context = 2'(c);
      end
    end
  end

  // SCRATCH REGION CHOICE
  // The context whose next bundled occasion is furthest back in the queue is borrowed, so that occasion is not held
  // behind the borrower's fit; ties go to the least recently borrowed.
  logic [3:0] scratch_set;
  logic [1:0] scratch_context;

  assign scratch_set = ~region_live;

  always_comb begin
    scratch_context = 2'd0;
    for (int c = 0; c < 4; c++) begin
      logic best;
      best = scratch_set[c];
      for (int x = 0; x < 4; x++) begin
        if (x != c && scratch_set[x]) begin
          if (next_use[x] > next_use[c]) begin
            best = 1'b0;
          end
          if (next_use[x] == next_use[c] && borrow_rank[x] < borrow_rank[c]) begin
            best = 1'b0;
          end
        end
      end
      if (best) begin
        scratch_context = 2'(c);
      end
    end
  end

  // ADMISSION
  logic       eval_fragment;
  logic       eval_desc_present;
  logic [7:0] eval_subcarriers;
  logic [1:0] eval_context;
  logic       eval_bundled;
  logic [1:0] eval_region_context;
  logic       admit;

  always_comb begin
    eval_fragment = head_antenna != 3'd0;
    eval_desc_present = 1'b1;
    if (!eval_fragment) begin
      eval_subcarriers = desc_head[7:0];
      eval_context = desc_head[9:8];
      eval_bundled = desc_head[10];
      eval_desc_present = desc_head_valid;
    end else if (kept_valid) begin
      eval_subcarriers = kept_subcarriers;
      eval_context = kept_context;
      eval_bundled = 1'b0;
    end else begin
      eval_subcarriers = 8'(MAX_SC);
      eval_context = head_context;
      eval_bundled = 1'b0;
    end
    eval_region_context = eval_bundled ? eval_context : scratch_context;
  end

  // An occasion may be admitted while the previous one pads its last frame, so that its first estimate follows the
  // padding without a gap. Any gap at a frame boundary costs the transform a whole bubble frame.
  logic start;

  assign admit = ((state == IDLE) || (state == ZERO && occasion_ended))
               && !admitted
               && est_head_valid
               && eval_desc_present
               && !live[next_id]
               && !live[next_id + 2'd2]
               && !pending[eval_context]
               && !region_busy[eval_region_context]
               && !reset_apply;

  logic       start_fragment;
  logic [7:0] start_subcarriers;
  logic [1:0] start_context;
  logic       start_bundled;
  logic [1:0] start_region_context;

  always_ff @(posedge clk) begin
    if (admit) begin
      start_fragment <= eval_fragment;
      start_subcarriers <= eval_subcarriers;
      start_context <= eval_context;
      start_bundled <= eval_bundled;
      start_region_context <= eval_region_context;
    end
  end

  // FRAMING
  logic        out_free;
  logic        tag_change;
  logic [8:0]  count_plus;
  logic        emit;
  logic [31:0] emit_data;
  logic        frame_done;        // the frame's 256th sample is issued in this cycle
  logic        frame_close;       // the frame's estimates end in this cycle
  logic        close_by_last;
  logic [8:0]  close_count;
  logic        close_mismatch;
  logic        close_ends_occasion;
  logic        ends_occasion;     // the frame in progress is the occasion's last
  logic        next_frame;        // the next frame of the occasion is decided in this cycle
  logic        marker;            // ... and it starts with antenna 0: issue an end-of-occasion frame
  logic        next_valid;        // the next frame's first estimate is queued
  logic [2:0]  next_antenna;
  logic [1:0]  next_context;
  logic        finish;            // the occasion's outcome is known in this cycle
  logic        finish_mismatch;
  logic        frame_last_now;
  logic [8:0]  count_now;

  assign out_free = !inv_valid || inv_ready;
  assign tag_change = (head_antenna != frame_antenna) || (head_context != frame_context);
  assign count_plus = count + 9'd1;

  always_comb begin
    est_pop = 1'b0;
    emit = 1'b0;
    emit_data = '0;
    frame_close = 1'b0;
    close_by_last = 1'b0;
    close_count = count;
    case (state)
      STREAM: begin
        if (out_free && est_head_valid) begin
          emit = 1'b1;
          if (tag_change) begin
            frame_close = 1'b1;
          end else begin
            est_pop = 1'b1;
            emit_data = head_data;
            close_count = count_plus;
            if (head_last || count_plus == limit) begin
              frame_close = 1'b1;
              close_by_last = head_last;
            end
          end
        end
      end
      ZERO: begin
        emit = out_free;
      end
      default: begin
      end
    endcase
  end

  assign frame_done = emit && (position == 8'd255);
  assign close_mismatch = (frame_antenna != frame_index)
                        || (close_count != {1'b0, occasion_subcarriers})
                        || (frame_context != occasion_context);
  assign close_ends_occasion = close_by_last || (frame_index == 3'd7);
  assign ends_occasion = (state == STREAM) ? close_ends_occasion : occasion_ended;
  // A frame that reaches 256 estimates takes its last one from the head in the cycle of its 256th sample, so the next
  // frame is judged from the entry behind it. Otherwise the head holds the next frame's first estimate.
  always_comb begin
    if (state == STREAM && !tag_change) begin
      next_valid = behind_valid;
      next_antenna = behind_antenna;
      next_context = behind_context;
    end else begin
      next_valid = est_head_valid;
      next_antenna = head_antenna;
      next_context = head_context;
    end
  end

  assign next_frame = next_valid && ((frame_done && !ends_occasion) || (state == NEXT));
  assign marker = next_frame && (next_antenna == 3'd0);
  assign start = admitted && ((state == IDLE) || frame_done);
  assign finish = (frame_close && close_ends_occasion) || marker;
  assign finish_mismatch = marker
                         || mismatch_seen
                         || close_mismatch
                         || !(close_by_last && (frame_index == 3'd7));

  assign frame_last_now = frame_close ? close_ends_occasion : frame_last;
  assign count_now = emit ? close_count : count;

  // FRAME AND STATE REGISTERS
  logic [3:0] history_after;

  assign history_after = (history[occasion_context] == 4'd8) ? 4'd8 : history[occasion_context] + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      admitted <= 1'b0;
      position <= '0;
      count <= '0;
      frame_index <= '0;
      frame_last <= 1'b0;
      occasion_ended <= 1'b0;
      mismatch_seen <= 1'b0;
      next_id <= '0;
      kept_valid <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      mismatch_event <= 1'b0;
      if (admit) begin
        admitted <= 1'b1;
      end
      if (emit) begin
        position <= position + 8'd1;
      end
      if (state == STREAM && emit && !frame_close) begin
        count <= count_plus;
      end

      // Frame end
      if (frame_close) begin
        count <= close_count;
        frame_last <= close_ends_occasion;
        occasion_ended <= close_ends_occasion;
        if (close_mismatch) begin
          mismatch_seen <= 1'b1;
        end
        if (!frame_done) begin
          state <= ZERO;
        end
      end
      if (frame_done && ends_occasion) begin
        state <= IDLE;
      end else if (frame_done) begin
        state <= NEXT;
      end

      // Next frame of the occasion
      if (next_frame) begin
        frame_index <= frame_index + 3'd1;
        count <= '0;
        if (marker) begin
          frame_last <= 1'b1;
          occasion_ended <= 1'b1;
          state <= ZERO;
        end else begin
          state <= STREAM;
        end
      end

      // Next occasion
      if (start) begin
        state <= STREAM;
        admitted <= 1'b0;
        next_id <= next_id + 2'd1;
        if (!start_fragment) begin
          kept_valid <= 1'b1;
        end
        position <= '0;
        count <= '0;
        frame_index <= '0;
        frame_last <= 1'b0;
        occasion_ended <= 1'b0;
        mismatch_seen <= start_fragment || (start_subcarriers == 8'd0) || (start_subcarriers > 8'(MAX_SC));
      end

      if (finish && finish_mismatch) begin
        mismatch_event <= 1'b1;
      end
    end
  end

  // Frame tags and the occasion's descriptor
  always_ff @(posedge clk) begin
    if (start) begin
      occasion_id <= next_id;
      region_context <= start_region_context;
      region_slot <= ring_pointer[start_region_context];
      occasion_context <= start_context;
      occasion_subcarriers <= start_subcarriers;
      occasion_bundled <= start_bundled;
      limit <= ((start_subcarriers == 8'd0) || (start_subcarriers > 8'(MAX_SC))) ? 9'd256 : {1'b0, start_subcarriers};
    end
    if (start) begin
      frame_antenna <= head_antenna;
      frame_context <= head_context;
    end else if (next_frame && !marker) begin
      frame_antenna <= next_antenna;
      frame_context <= next_context;
    end
    if (start && !start_fragment) begin
      kept_subcarriers <= start_subcarriers;
      kept_context <= start_context;
    end
  end

  assign desc_pop = start && !start_fragment;

  // CONTEXT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pointer <= '0;
      history <= '0;
      reset_wait <= '0;
      for (int c = 0; c < 4; c++) begin
        borrow_rank[c] <= 2'(c);
      end
      context_reset_done <= '0;
      track_clear_valid <= 1'b0;
      track_clear_context <= '0;
    end else begin
      context_reset_done <= '0;
      track_clear_valid <= 1'b0;
      reset_wait <= '0;

      if (finish && !finish_mismatch && occasion_bundled) begin
        ring_pointer[occasion_context] <= ring_pointer[occasion_context] + 3'd1;
        history[occasion_context] <= history_after;
      end

      if (start && !start_bundled) begin
        for (int c = 0; c < 4; c++) begin
          if (borrow_rank[c] > borrow_rank[start_region_context]) begin
            borrow_rank[c] <= borrow_rank[c] - 2'd1;
          end
        end
        borrow_rank[start_region_context] <= 2'd3;
      end

      if (reset_apply) begin
        ring_pointer[reset_context] <= '0;
        history[reset_context] <= '0;
        reset_wait[reset_context] <= 1'b1;
        context_reset_done[reset_context] <= 1'b1;
        track_clear_valid <= 1'b1;
        track_clear_context <= reset_context;
      end
    end
  end

  // OCCASION TABLE
  logic accepted_last;

  assign accepted_last = inv_valid && inv_ready && inv_frame_end && inv_tag.last_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      fit_ended <= '0;
      complete <= '0;
    end else begin
      if (fit_done) begin
        fit_ended[fit_done_occasion] <= 1'b1;
      end
      if (accepted_last) begin
        complete[inv_tag.occasion] <= 1'b1;
      end
      if (forward_done) begin
        live[forward_done_occasion] <= 1'b0;
        complete[forward_done_occasion] <= 1'b0;
      end
      if (start) begin
        live[next_id] <= 1'b1;
        fit_ended[next_id] <= 1'b0;
        complete[next_id] <= 1'b0;
      end
    end
  end

  // Records are written a few times per occasion, so each has its own clock gate.
  for (genvar id = 0; id < 4; id++) begin : g_record
    logic         record_start;
    logic         record_update;
    logic         record_clk;
    logic         record_bundled;
    logic         record_mismatch;
    logic [1:0]   record_context_id;
    logic [7:0]   record_subcarriers;
    logic [3:0]   record_frames;
    logic [1:0]   record_region_context;
    logic [2:0]   record_region_slot;
    logic [3:0]   record_history;
    logic [3:0]   record_gate;
    logic         record_narrow_missed;
    logic [7:0]   record_threshold;
    frame_info_t  frame_info [ANTENNAS];
    frame_info_t [ANTENNAS-1:0] frame_info_packed;

    for (genvar f = 0; f < ANTENNAS; f++) begin : g_frame
      assign frame_info_packed[f] = frame_info[f];
    end

    always_comb begin
      records[id].bundled = record_bundled;
      records[id].mismatch = record_mismatch;
      records[id].context_id = record_context_id;
      records[id].subcarriers = record_subcarriers;
      records[id].frames = record_frames;
      records[id].region_context = record_region_context;
      records[id].region_slot = record_region_slot;
      records[id].history = record_history;
      records[id].gate = record_gate;
      records[id].narrow_missed = record_narrow_missed;
      records[id].threshold = record_threshold;
      records[id].frame_info = frame_info_packed;
    end

    assign record_start = start && (next_id == 2'(id));
    assign record_update = (frame_close || finish) && (occasion_id == 2'(id));

    chest_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_start || record_update),
      .test_enable (test_enable),
      .clk_gated   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (record_start) begin
        record_bundled <= 1'b0;
        record_mismatch <= 1'b0;
        record_context_id <= start_context;
        record_subcarriers <= start_subcarriers;
        record_frames <= 4'd0;
        record_region_context <= start_region_context;
        record_region_slot <= ring_pointer[start_region_context];
        record_history <= 4'd1;
        record_gate <= cfg_gate;
        record_narrow_missed <= cfg_narrow_missed;
        record_threshold <= cfg_threshold;
      end
      if (record_update && frame_close) begin
        record_frames <= {1'b0, frame_index} + 4'd1;
        frame_info[frame_index] <= {frame_antenna, frame_context, close_count};
      end
      if (record_update && finish) begin
        record_mismatch <= finish_mismatch;
        record_bundled <= occasion_bundled && !finish_mismatch;
        if (occasion_bundled && !finish_mismatch) begin
          record_history <= history_after;
        end
      end
    end
  end

  // TRANSFORM FEED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_frame_end <= 1'b0;
    end else if (out_free) begin
      inv_valid <= emit;
      inv_frame_end <= emit && (position == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && emit) begin
      inv_data <= emit_data;
      inv_tag.forward <= 1'b0;
      inv_tag.occasion <= occasion_id;
      inv_tag.frame <= frame_index;
      inv_tag.last_frame <= frame_last_now;
      inv_tag.antenna <= (state == ZERO && count == '0) ? 3'd0 : frame_antenna;
      inv_tag.context_tag <= (state == ZERO && count == '0) ? occasion_context : frame_context;
      inv_tag.count <= count_now;
      inv_tag.region_context <= region_context;
      inv_tag.region_slot <= region_slot;
    end
  end

endmodule
