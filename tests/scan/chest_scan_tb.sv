// Shift run of a stitched chest netlist: a random pattern through all sixteen chains at 100 MHz.
`timescale 1ns/1ps

module chest_scan_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int OFFSET_SEARCH = 8;      // cycles either side of the length tried when a chain fails
  localparam int MAX_CYCLES = 65536;

  // CLOCKS
  // Both clock ports carry the shift clock in phase, and the tester holds both resets high.
  logic clk = 1'b0;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  chest dut (
    .clk_core    (clk),
    .clk_reg     (clk),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .est_valid   (1'b0),
    .est_ready   (),
    .est_data    (32'b0),
    .est_antenna (3'b0),
    .est_context (2'b0),
    .est_last    (1'b0),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   (32'b0),
    .rec_valid   (),
    .rec_ready   (1'b0),
    .rec_data    (),
    .rec_antenna (),
    .rec_context (),
    .rec_last    (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'b0),
    .reg_wdata   (32'b0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS FROM THE NETLIST
  int cycles;
  int length [CHAINS];
  bit invert [CHAINS];

  initial begin
    string key;
    int value;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL no +cycles given, or more than %0d", MAX_CYCLES);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      key = $sformatf("length%0d=%%d", i);
      if (!$value$plusargs(key, value)) begin
        $display("scan_shift: FAIL no +length%0d given", i);
        $finish;
      end
      length[i] = value;
      key = $sformatf("invert%0d=%%d", i);
      value = 0;
      void'($value$plusargs(key, value));
      invert[i] = value[0];
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, so sample t holds the bit applied at t - length.
  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] sampled [MAX_CYCLES];
  logic [31:0] lfsr = 32'h1d872b41;
  int count;

  always @(negedge clk) begin
    sampled[count] = scan_out;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in[i] = lfsr[0];
    end
    applied[count] = scan_in;
    count++;
    if (count == cycles) begin
      judge();
    end
  end

  // CHECKS
  function automatic int wrong_bits(int chain, int delay);
    int wrong = 0;
    logic [CHAINS-1:0] output_bits;
    logic [CHAINS-1:0] input_bits;
    for (int t = delay; t < cycles; t++) begin
      output_bits = sampled[t];
      input_bits = applied[t - delay];
      if (output_bits[chain] !== (input_bits[chain] ^ invert[chain])) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong = wrong_bits(i, length[i]);
      if (wrong == 0) begin
        $display("scan_shift: chain %0d pass, %0d bits through %0d flops", i, cycles - length[i], length[i]);
      end else begin
        string seen = "at no nearby length";
        for (int delay = length[i] - OFFSET_SEARCH; delay <= length[i] + OFFSET_SEARCH; delay++) begin
          if (delay > 0 && delay < cycles && wrong_bits(i, delay) == 0) begin
            seen = $sformatf("after %0d cycles", delay);
          end
        end
        for (int polarity = 0; polarity < 2 && seen == "at no nearby length"; polarity++) begin
          invert[i] = !invert[i];
          if (wrong_bits(i, length[i]) == 0) begin
            seen = "inverted the other way";
          end
        end
        $display("scan_shift: FAIL chain %0d, %0d of %0d bits wrong after %0d flops; the pattern comes out %s",
                 i, wrong, cycles - length[i], length[i], seen);
        failed++;
      end
    end
    $display("scan_shift: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
