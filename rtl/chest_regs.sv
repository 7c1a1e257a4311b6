// Register unit: request/acknowledge port in clk_reg, registers in clk_core.
module chest_regs
  import chest_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [3:0]  cfg_gate,
  output logic        cfg_narrow_missed,
  output logic [7:0]  cfg_threshold,
  output logic [3:0]  context_reset_pending,
  input  logic [3:0]  context_reset_done,
  input  logic        mismatch_event,
  input  logic        occasion_event,

  output logic        track_read_valid,
  output logic [6:0]  track_read_word,
  output logic [2:0]  track_read_chunk,
  input  logic        track_read_done,
  input  logic [31:0] track_read_data
);

  logic        request;
  logic        request_synced;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        done;
  logic        done_synced;
  logic [31:0] done_rdata;

  // REGISTER CLOCK SIDE
  chest_regs_port u_port (
    .clk           (clk_reg),
    .rst_n         (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .done          (done_synced),
    .done_rdata    (done_rdata)
  );

  // CROSSINGS
  chest_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  chest_sync u_done_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .data_in  (done),
    .data_out (done_synced)
  );

  // CORE CLOCK SIDE
  chest_regs_core u_core (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (test_enable),
    .request               (request_synced),
    .request_write         (request_write),
    .request_addr          (request_addr),
    .request_wdata         (request_wdata),
    .done                  (done),
    .done_rdata            (done_rdata),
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

endmodule
