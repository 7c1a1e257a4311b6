// Core side of the register unit: configuration, context reset requests, status counters and track reads.
module chest_regs_core
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        request,            // synchronized level from clk_reg
  input  logic        request_write,      // held while request is high
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        done,               // level to clk_reg
  output logic [31:0] done_rdata,         // held while done is high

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

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ASSOC_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DETECT_CTRL = 12'h008;
  localparam logic [11:0] ADDR_CONTEXT_RESET = 12'h00C;
  localparam logic [11:0] ADDR_MISMATCH_COUNT = 12'h010;
  localparam logic [11:0] ADDR_OCCASION_COUNT = 12'h014;

  localparam logic [7:0] TRACKS_FIELD = 8'(TRACKS);
  localparam logic [31:0] ID_VALUE = {16'h4345, TRACKS_FIELD, 8'h01};
  localparam logic [3:0] GATE_RESET = 4'd2;
  localparam logic [7:0] THRESHOLD_RESET = 8'h40;

  logic [15:0] mismatch_count;
  logic [15:0] occasion_count;
  logic        track_read_end;
  logic        request_dropped;     // request fell while a track read was in flight

  // ADDRESS DECODE
  logic [6:0]  track_word;
  logic        track_select;
  logic        accept;
  logic        track_access;
  logic        write_enable;
  logic [31:0] register_rdata;

  assign track_word = {request_addr[11:10] - 2'd1, request_addr[9:5]};
  assign track_select = (request_addr[11:10] != 2'b00) && (request_addr[1:0] == 2'b00) && (32'(track_word) < TRACK_WORDS);

  assign accept = request && !done && !track_read_valid;
  assign track_access = accept && !request_write && track_select;
  assign write_enable = accept && request_write;
  assign track_read_end = track_read_valid && track_read_done;

  // READ MUX
  always_comb begin
    register_rdata = '0;
    if (!request_write) begin
      case (request_addr)
        ADDR_ID: register_rdata = ID_VALUE;
        ADDR_ASSOC_CTRL: register_rdata = {27'd0, cfg_narrow_missed, cfg_gate};
        ADDR_DETECT_CTRL: register_rdata = {24'd0, cfg_threshold};
        ADDR_CONTEXT_RESET: register_rdata = {28'd0, context_reset_pending};
        ADDR_MISMATCH_COUNT: register_rdata = {16'd0, mismatch_count};
        ADDR_OCCASION_COUNT: register_rdata = {16'd0, occasion_count};
        default: register_rdata = '0;
      endcase
    end
  end

  // ASSOCIATION CONTROL WORD
  // The gate width sits alone behind its clock gate; revision B adds its enable bit to this leaf.
  logic assoc_ctrl_load;
  logic assoc_ctrl_clock;

  assign assoc_ctrl_load = !rst_n || (write_enable && (request_addr == ADDR_ASSOC_CTRL));

  chest_clock_gate u_assoc_ctrl_gate (
    .clk         (clk),
    .enable      (assoc_ctrl_load),
    .test_enable (test_enable),
    .clk_gated   (assoc_ctrl_clock)
  );

  always_ff @(posedge assoc_ctrl_clock) begin
    if (!rst_n) begin
      cfg_gate <= GATE_RESET;
    end else begin
      cfg_gate <= request_wdata[3:0];
    end
  end

  // Revision A has no flop for the narrow gate enable, so the bit reads 0 and writes to it are lost
  assign cfg_narrow_missed = 1'b0;

  // DETECTION CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= THRESHOLD_RESET;
    end else if (write_enable && (request_addr == ADDR_DETECT_CTRL)) begin
      cfg_threshold <= request_wdata[7:0];
    end
  end

  // CONTEXT RESET REQUESTS
  // A write in the cycle of a done pulse keeps the bit set, because it asks for another reset.
  logic [3:0] context_reset_set;

  assign context_reset_set = (write_enable && (request_addr == ADDR_CONTEXT_RESET)) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_reset_pending <= '0;
    end else begin
      context_reset_pending <= (context_reset_pending & ~context_reset_done) | context_reset_set;
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_count <= '0;
    end else if (mismatch_event && (mismatch_count != 16'hFFFF)) begin
      mismatch_count <= mismatch_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_count <= '0;
    end else if (occasion_event) begin
      occasion_count <= occasion_count + 16'd1;
    end
  end

  // TRACK WINDOW READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_read_valid <= 1'b0;
    end else if (track_access) begin
      track_read_valid <= 1'b1;
    end else if (track_read_done) begin
      track_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (track_access) begin
      track_read_word <= track_word;
      track_read_chunk <= request_addr[4:2];
    end
  end

  // A read whose request fell meanwhile (a register-side reset) ends without done, so that a later request never takes its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_dropped <= 1'b0;
    end else if (!track_read_valid) begin
      request_dropped <= 1'b0;
    end else if (!request) begin
      request_dropped <= 1'b1;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (done) begin
      done <= request;
    end else if (accept) begin
      done <= !track_access;
    end else if (track_read_end) begin
      done <= request && !request_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      done_rdata <= register_rdata;
    end else if (track_read_end) begin
      done_rdata <= track_read_data;
    end
  end

endmodule
