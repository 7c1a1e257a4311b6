// Insertion sorter of the candidate bins, strongest first, read out from the head.
module chest_detect_sort
  import chest_pkg::*;
#(
  parameter int SUM_W = 35,
  parameter int DEPTH = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         clear,
  input  logic                         insert,
  input  logic [SUM_W-1:0]             insert_power,
  input  logic [BIN_W-1:0]             insert_bin,

  input  logic                         pop,
  output logic                         head_valid,
  output logic [SUM_W-1:0]             head_power,
  output logic [BIN_W-1:0]             head_bin
);

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][SUM_W-1:0] entry_power;
  logic [DEPTH-1:0][BIN_W-1:0] entry_bin;

  // PLACE OF THE NEW CANDIDATE
  // Candidates come in bin order and an equal power does not pass an entry,
  // so ties keep the lower bin first. The comparison and the shift take one
  // cycle each: local maxima are never adjacent, so a candidate never meets
  // the shift of the one before it. Pops come only after the last insert.
  logic [DEPTH-1:0] ahead;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead[i] = !entry_valid[i] || (insert_power > entry_power[i]);
    end
  end

  logic                held_valid;
  logic [DEPTH-1:0]    held_ahead;
  logic [SUM_W-1:0]    held_power;
  logic [BIN_W-1:0]    held_bin;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    held_ahead <= ahead;
    held_power <= insert_power;
    held_bin <= insert_bin;
  end

  logic [DEPTH-1:0] take_new;

  always_comb begin
    take_new[0] = held_ahead[0];
    for (int i = 1; i < DEPTH; i++) begin
      take_new[i] = held_ahead[i] && !held_ahead[i-1];
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= {1'b0, entry_valid[DEPTH-1:1]};
    end else if (held_valid) begin
      if (held_ahead[0]) begin
        entry_valid[0] <= 1'b1;
      end
      for (int i = 1; i < DEPTH; i++) begin
        if (take_new[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (held_ahead[i]) begin
          entry_valid[i] <= entry_valid[i-1];
        end
      end
    end
  end

  // ENTRIES
  logic entry_clock;

  chest_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (held_valid || pop),
    .test_enable (test_enable),
    .clk_gated   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry_power[i] <= entry_power[i+1];
        entry_bin[i] <= entry_bin[i+1];
      end
    end else begin
      if (held_ahead[0]) begin
        entry_power[0] <= held_power;
        entry_bin[0] <= held_bin;
      end
      for (int i = 1; i < DEPTH; i++) begin
        if (take_new[i]) begin
          entry_power[i] <= held_power;
          entry_bin[i] <= held_bin;
        end else if (held_ahead[i]) begin
          entry_power[i] <= entry_power[i-1];
          entry_bin[i] <= entry_bin[i-1];
        end
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_power = entry_power[0];
  assign head_bin = entry_bin[0];

endmodule
