// Four-state reset run of a chest netlist: both resets at their minimum length, then idle inputs.
`timescale 1ns/1ps

module chest_reset_tb;

  localparam real CORE_PERIOD  = 1.01725;
  localparam real REG_PERIOD   = 8.138;
  localparam real RESET_LENGTH = 24.4;   // minimum length of both reset pins
  localparam int  SETTLE_EDGES = 4;      // edges after release before the outputs are judged

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // PORTS
  // Payloads stay X while their valid or request is low, as they may be in the system.
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        est_valid   = 1'b0;
  logic [31:0] est_data    = 'x;
  logic [2:0]  est_antenna = 'x;
  logic [1:0]  est_context = 'x;
  logic        est_last    = 1'bx;
  logic        desc_valid  = 1'b0;
  logic [31:0] desc_data   = 'x;
  logic        rec_ready   = 1'b1;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'bx;
  logic [11:0] reg_addr    = 'x;
  logic [31:0] reg_wdata   = 'x;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [15:0] scan_in     = 'x;

  wire        est_ready;
  wire        desc_ready;
  wire        rec_valid;
  wire [31:0] rec_data;
  wire [2:0]  rec_antenna;
  wire [1:0]  rec_context;
  wire        rec_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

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

  // RESETS
  // With +inject_x the core reset pin is X instead of low, which must leave the outputs unknown.
  int cycles = 300;
  bit inject_x;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    inject_x = $test$plusargs("inject_x");
    rst_core_n = inject_x ? 1'bx : 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  // CHECKS
  int failures;
  int core_released;
  int reg_released;
  bit [9:0] reported;

  task automatic judge(input int index, input string name, input int width, input logic [31:0] value,
                      input bit must_be_zero);
    string bits;
    string problem;
    bits = $sformatf("%b", value);
    if ($isunknown(value)) begin
      problem = $sformatf("is %s", bits.substr(32 - width, 31));
    end else if (must_be_zero && value != 0) begin
      problem = $sformatf("is %0h while its side is in reset", value);
    end
    if (problem.len() > 0) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("reset_sim: FAIL %s %s at %0.3f ns", name, problem, $realtime);
      end
    end
  endtask

  // Payloads are reported, not judged, since they mean nothing while their valid is low.
  task automatic finish();
    $display("reset_sim: est_ready %b, desc_ready %b, rec_valid %b, rec_last %b, reg_ack %b, scan_out %h",
             est_ready, desc_ready, rec_valid, rec_last, reg_ack, scan_out);
    if ($isunknown({rec_data, rec_antenna, rec_context})) begin
      $display("reset_sim: note rec_data, rec_antenna or rec_context holds X while rec_valid is low");
    end
    // In mode func scan_out is not specified, and each chain ends on whichever flop placement put last.
    if ($isunknown(scan_out)) begin
      $display("reset_sim: note scan_out holds X in mode func");
    end
    $display("reset_sim: %0d clk_core and %0d clk_reg cycles after release, %0d unknown or wrong samples",
             core_released, reg_released, failures);
    $display("reset_sim: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // Core outputs are idle from the first clk_core edge after rst_core_n falls, and known after the logic leaves reset.
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_released++;
    end
    if (rst_core_n !== 1'b1 || core_released > SETTLE_EDGES) begin
      judge(0, "est_ready", 1, est_ready, rst_core_n !== 1'b1);
      judge(1, "desc_ready", 1, desc_ready, rst_core_n !== 1'b1);
      judge(2, "rec_valid", 1, rec_valid, rst_core_n !== 1'b1);
    end
    if (core_released > SETTLE_EDGES) begin
      judge(3, "rec_last", 1, rec_last, 1'b0);
    end
    if (core_released == cycles) begin
      finish();
    end
  end

  // The register side returns reg_ack and reg_rdata to 0 from the first clk_reg edge after rst_reg_n falls.
  always @(negedge clk_reg) begin
    if (rst_reg_n === 1'b1) begin
      reg_released++;
    end
    if (rst_reg_n !== 1'b1 || reg_released > SETTLE_EDGES) begin
      judge(5, "reg_ack", 1, reg_ack, 1'b1);
      judge(6, "reg_rdata", 32, reg_rdata, 1'b1);
    end
  end

endmodule
