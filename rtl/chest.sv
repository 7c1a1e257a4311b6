// Multi-slot joint uplink channel estimator, top level.
module chest
  import chest_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // LS estimates
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [31:0] est_data,
  input  logic [2:0]  est_antenna,
  input  logic [1:0]  est_context,
  input  logic        est_last,

  // Occasion descriptors
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,

  // Reconstructed estimates
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic [2:0]  rec_antenna,
  output logic [1:0]  rec_context,
  output logic        rec_last,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  chest_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  chest_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic [3:0] cfg_gate;
  logic       cfg_narrow_missed;
  logic [7:0] cfg_threshold;
  logic [3:0] context_reset_pending;
  logic [3:0] context_reset_done;
  logic       mismatch_event;

  logic       track_read_valid;
  logic [6:0] track_read_word;
  logic [2:0] track_read_chunk;
  logic       track_read_done;
  logic [31:0] track_read_data;

  // INTAKE TO TRANSFORM
  logic        inv_valid;
  logic        inv_ready;
  logic [31:0] inv_data;
  logic        inv_frame_end;
  frame_tag_t  inv_tag;

  // RECONSTRUCTION TO TRANSFORM
  logic        fwd_valid;
  logic        fwd_ready;
  logic [31:0] fwd_data;
  logic        fwd_frame_end;
  frame_tag_t  fwd_tag;

  // TRANSFORM OUTPUT
  logic        out_valid;
  logic [7:0]  out_index;
  logic [31:0] out_data;
  frame_tag_t  out_tag;
  logic        out_hold;

  // OCCASION RECORDS
  occasion_t [3:0] occasion_table;
  logic [3:0]      occasion_complete;

  // PROFILE WRITES
  logic        profile_write_valid;
  logic [2:0]  profile_write_slot;
  logic        profile_write_half;
  logic [7:0]  profile_write_address;
  logic [63:0] profile_write_data;

  // TAP LIST
  logic                         taps_valid;
  logic [1:0]                   taps_occasion;
  logic [TAP_COUNT_W-1:0]       taps_count;
  logic [TRACKS-1:0][BIN_W-1:0] taps_bin;
  logic                         taps_release;

  // FIT LIST
  logic                                 fit_list_valid;
  logic [1:0]                           fit_list_occasion;
  logic [TAP_COUNT_W-1:0]               fit_list_count;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] fit_list_track;
  logic [TRACKS-1:0][BIN_W-1:0]         fit_list_bin;
  logic [TRACKS-1:0][7:0]               fit_list_presence;

  logic       track_clear_valid;
  logic [1:0] track_clear_context;

  // FIT RESULTS
  logic       fit_done;
  logic [1:0] fit_done_occasion;
  logic                              tap_write;
  logic [TRACK_INDEX_W-1:0]          tap_write_entry;
  logic [BIN_W-1:0]                  tap_write_bin;
  logic [ANTENNAS-1:0][2*GAIN_W-1:0] tap_write_gains;
  logic [TAP_COUNT_W-1:0]            tap_count;
  logic       tap_table_free;
  logic       forward_done;
  logic [1:0] forward_done_occasion;

  // UNITS
  chest_regs u_regs (
    .clk_reg               (clk_reg),
    .reg_rst_n             (reg_rst_n),
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .test_enable           (scan_en),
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
    .occasion_event        (fit_done),
    .track_read_valid      (track_read_valid),
    .track_read_word       (track_read_word),
    .track_read_chunk      (track_read_chunk),
    .track_read_done       (track_read_done),
    .track_read_data       (track_read_data)
  );

  chest_intake u_intake (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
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

  chest_fft u_fft (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .inv_frame_end (inv_frame_end),
    .inv_tag       (inv_tag),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_data      (fwd_data),
    .fwd_frame_end (fwd_frame_end),
    .fwd_tag       (fwd_tag),
    .out_valid     (out_valid),
    .out_index     (out_index),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_hold      (out_hold)
  );

  chest_detect u_detect (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .in_valid              (out_valid),
    .in_index              (out_index),
    .in_data               (out_data),
    .in_tag                (out_tag),
    .occasion_table        (occasion_table),
    .occasion_complete     (occasion_complete),
    .profile_write_valid   (profile_write_valid),
    .profile_write_slot    (profile_write_slot),
    .profile_write_half    (profile_write_half),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .taps_valid            (taps_valid),
    .taps_occasion         (taps_occasion),
    .taps_count            (taps_count),
    .taps_bin              (taps_bin),
    .taps_release          (taps_release)
  );

  chest_assoc u_assoc (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .taps_valid          (taps_valid),
    .taps_occasion       (taps_occasion),
    .taps_count          (taps_count),
    .taps_bin            (taps_bin),
    .taps_release        (taps_release),
    .occasion_table      (occasion_table),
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

  chest_fit u_fit (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .profile_write_valid   (profile_write_valid),
    .profile_write_slot    (profile_write_slot),
    .profile_write_half    (profile_write_half),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .occasion_table        (occasion_table),
    .fit_list_valid        (fit_list_valid),
    .fit_list_occasion     (fit_list_occasion),
    .fit_list_count        (fit_list_count),
    .fit_list_track        (fit_list_track),
    .fit_list_bin          (fit_list_bin),
    .fit_list_presence     (fit_list_presence),
    .tap_table_free        (tap_table_free),
    .fit_done              (fit_done),
    .fit_done_occasion     (fit_done_occasion),
    .tap_write             (tap_write),
    .tap_write_entry       (tap_write_entry),
    .tap_write_bin         (tap_write_bin),
    .tap_write_gains       (tap_write_gains),
    .tap_count             (tap_count),
    .track_clear_valid     (track_clear_valid),
    .track_clear_context   (track_clear_context),
    .track_read_valid      (track_read_valid),
    .track_read_word       (track_read_word),
    .track_read_chunk      (track_read_chunk),
    .track_read_done       (track_read_done),
    .track_read_data       (track_read_data)
  );

  chest_recon u_recon (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .occasion_table        (occasion_table),
    .tap_write             (tap_write),
    .tap_write_entry       (tap_write_entry),
    .tap_write_bin         (tap_write_bin),
    .tap_write_gains       (tap_write_gains),
    .tap_count             (tap_count),
    .fit_done              (fit_done),
    .fit_done_occasion     (fit_done_occasion),
    .tap_table_free        (tap_table_free),
    .fwd_valid             (fwd_valid),
    .fwd_ready             (fwd_ready),
    .fwd_data              (fwd_data),
    .fwd_frame_end         (fwd_frame_end),
    .fwd_tag               (fwd_tag),
    .forward_done          (forward_done),
    .forward_done_occasion (forward_done_occasion)
  );

  chest_reorder u_reorder (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_valid    (out_valid),
    .in_index    (out_index),
    .in_data     (out_data),
    .in_tag      (out_tag),
    .hold        (out_hold),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_antenna (rec_antenna),
    .rec_context (rec_context),
    .rec_last    (rec_last)
  );

endmodule
