// Four-state check: control outputs of the three units are known once reset has acted.
module reset_x_tb;
  import chest_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // INTAKE
  logic            est_ready;
  logic            desc_ready;
  logic [3:0]      context_reset_done;
  logic            track_clear_valid;
  logic [1:0]      track_clear_context;
  logic            inv_valid;
  logic [31:0]     inv_data;
  logic            inv_frame_end;
  frame_tag_t      inv_tag;
  occasion_t [3:0] occasion_table;
  logic [3:0]      occasion_complete;
  logic            mismatch_event;

  chest_intake u_intake (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .est_valid             (1'b0),
    .est_ready             (est_ready),
    .est_data              (32'bx),
    .est_antenna           (3'bx),
    .est_context           (2'bx),
    .est_last              (1'bx),
    .desc_valid            (1'b0),
    .desc_ready            (desc_ready),
    .desc_data             (32'bx),
    .cfg_gate              (4'd2),
    .cfg_narrow_missed     (1'b0),
    .cfg_threshold         (8'h40),
    .context_reset_pending (4'd0),
    .context_reset_done    (context_reset_done),
    .track_clear_valid     (track_clear_valid),
    .track_clear_context   (track_clear_context),
    .inv_valid             (inv_valid),
    .inv_ready             (1'b1),
    .inv_data              (inv_data),
    .inv_frame_end         (inv_frame_end),
    .inv_tag               (inv_tag),
    .occasion_table        (occasion_table),
    .occasion_complete     (occasion_complete),
    .fit_done              (1'b0),
    .fit_done_occasion     (2'd0),
    .forward_done          (1'b0),
    .forward_done_occasion (2'd0),
    .mismatch_event        (mismatch_event)
  );

  // RECONSTRUCTION
  logic        tap_table_free;
  logic        fwd_valid;
  logic [31:0] fwd_data;
  logic        fwd_frame_end;
  frame_tag_t  fwd_tag;
  logic        forward_done;
  logic [1:0]  forward_done_occasion;

  chest_recon u_recon (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .occasion_table        (occasion_table),
    .tap_write             (1'b0),
    .tap_write_entry       ('x),
    .tap_write_bin         ('x),
    .tap_write_gains       ('x),
    .tap_count             ('x),
    .fit_done              (1'b0),
    .fit_done_occasion     (2'bx),
    .tap_table_free        (tap_table_free),
    .fwd_valid             (fwd_valid),
    .fwd_ready             (1'b1),
    .fwd_data              (fwd_data),
    .fwd_frame_end         (fwd_frame_end),
    .fwd_tag               (fwd_tag),
    .forward_done          (forward_done),
    .forward_done_occasion (forward_done_occasion)
  );

  // REORDER
  logic        hold;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic [2:0]  rec_antenna;
  logic [1:0]  rec_context;
  logic        rec_last;

  chest_reorder u_reorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (1'b0),
    .in_index    (8'bx),
    .in_data     (32'bx),
    .in_tag      ('x),
    .hold        (hold),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b1),
    .rec_data    (rec_data),
    .rec_antenna (rec_antenna),
    .rec_context (rec_context),
    .rec_last    (rec_last)
  );

  // CHECK
  logic [31:0] control;
  int errors = 0;

  assign control = {est_ready, desc_ready, context_reset_done, track_clear_valid, track_clear_context, inv_valid,
                    inv_frame_end, occasion_complete, mismatch_event, tap_table_free, fwd_valid, fwd_frame_end,
                    forward_done, forward_done_occasion, hold, rec_valid, rec_antenna, rec_context, rec_last};

  initial begin
    repeat (3) @(posedge clk);
    #0.5 rst_n = 1'b1;
    repeat (40) begin
      @(posedge clk);
      #0.5;
      if (^control === 1'bx) begin
        errors = errors + 1;
        $display("ERROR unknown control output %b", control);
      end
    end
    if (errors == 0) begin
      $display("DONE");
    end
    $finish;
  end

endmodule
