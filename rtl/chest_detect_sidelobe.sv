// Sidelobe rejection: walks the sorted candidates and keeps those above every kept tap's envelope.
module chest_detect_sidelobe
  import chest_pkg::*;
#(
  parameter int SUM_W = 35
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         start,
  input  logic [COUNT_W-1:0]           count,       // estimates in frame 0
  output logic                         done,

  output logic                         pop,
  input  logic                         head_valid,
  input  logic [SUM_W-1:0]             head_power,
  input  logic [BIN_W-1:0]             head_bin,

  output logic [TRACKS-1:0]            kept_valid,  // a prefix
  output logic [TRACKS-1:0][BIN_W-1:0] kept_bin
);

  localparam int LEVEL_W = 10;                      // signed; a level reaches 8 * (SUM_W - 1) + 7
  localparam int MARGIN = 12;                       // eighths of an octave, 4.5 dB

  // LEVEL
  // Eighths of an octave: 8 floor(log2 x) plus the three bits below the leading one.
  function automatic logic [LEVEL_W-1:0] level(input logic [SUM_W-1:0] value);
    logic [5:0]       top;
    logic [SUM_W+2:0] aligned;
    top = '0;
    for (int i = 1; i < SUM_W; i++) begin
      if (value[i]) begin
        top = 6'(i);
      end
    end
    aligned = {value, 3'b0} >> top;
    return {1'b0, top, aligned[2:0]};
  endfunction

  // ENVELOPE
  // 16 log2(sin(pi m / 256)) rounded, for a bin distance m of 1 to 31.
  function automatic logic signed [LEVEL_W-1:0] envelope(input logic [BIN_W-1:0] distance);
    case (distance)
      5'd1: return -10'sd102;
      5'd2: return -10'sd86;
      5'd3: return -10'sd76;
      5'd4: return -10'sd70;
      5'd5: return -10'sd64;
      5'd6: return -10'sd60;
      5'd7: return -10'sd57;
      5'd8: return -10'sd54;
      5'd9: return -10'sd51;
      5'd10: return -10'sd48;
      5'd11: return -10'sd46;
      5'd12: return -10'sd44;
      5'd13: return -10'sd42;
      5'd14: return -10'sd41;
      5'd15: return -10'sd39;
      5'd16: return -10'sd38;
      5'd17: return -10'sd36;
      5'd18: return -10'sd35;
      5'd19: return -10'sd34;
      5'd20: return -10'sd33;
      5'd21: return -10'sd32;
      5'd22: return -10'sd31;
      5'd23: return -10'sd30;
      5'd24: return -10'sd29;
      5'd25: return -10'sd28;
      5'd26: return -10'sd27;
      5'd27: return -10'sd26;
      5'd28: return -10'sd25;
      5'd29: return -10'sd24;
      5'd30: return -10'sd24;
      5'd31: return -10'sd23;
      default: return '0;
    endcase
  endfunction

  // SEQUENCE
  // A candidate is loaded from the sorter head, compared with one kept tap a
  // cycle, and decided two cycles after its last comparison was issued, in the
  // cycle that loads the next one. With K taps kept it takes K + 2 cycles.
  logic                   walking;
  logic                   decide;
  logic [TRACKS-1:0]      compare_select;     // one-hot, the next kept tap to compare
  logic [TRACKS-1:0]      kept_used;          // a prefix
  logic                   issue;
  logic                   keep;
  logic                   last;
  logic                   load;
  logic                   candidate_valid;
  logic                   dropped;

  assign issue = walking && !decide && (|(compare_select & kept_used));
  assign keep = decide && candidate_valid && !dropped;
  assign last = !head_valid || (keep && kept_used[TRACKS-2]);
  assign done = decide && last;
  assign load = start || (decide && !last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      decide <= 1'b0;
    end else if (load) begin
      walking <= 1'b1;
      decide <= 1'b0;
    end else if (done) begin
      walking <= 1'b0;
      decide <= 1'b0;
    end else if (walking) begin
      decide <= !issue;
    end
  end

  // The pop drives every sorter entry, so it comes from a register. The head
  // is next read two cycles after a load, when it has moved on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= load;
    end
  end

  logic walk_clock;

  chest_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start || walking),
    .test_enable (test_enable),
    .clk_gated   (walk_clock)
  );

  // CANDIDATE
  logic [LEVEL_W-1:0]        candidate_level;
  logic [BIN_W-1:0]          candidate_bin;
  logic signed [LEVEL_W-1:0] reach;
  logic signed [LEVEL_W-1:0] base;
  logic [LEVEL_W-1:0]        count_level;

  always_ff @(posedge walk_clock) begin
    if (load) begin
      candidate_valid <= head_valid;
      candidate_level <= level(head_power);
      candidate_bin <= head_bin;
    end
  end

  // The count and the candidate hold while they are used, so these sums are
  // formed a cycle ahead of the first comparison.
  assign count_level = level(SUM_W'(count));

  always_ff @(posedge walk_clock) begin
    reach <= signed'(count_level << 1) - signed'(LEVEL_W'(MARGIN));
    base <= signed'(candidate_level) + reach;
  end

  // COMPARISON
  // Kept tap s drops the candidate when
  // level(candidate) + max(0, reach + envelope(m)) < level(s).
  logic [TRACKS-1:0][LEVEL_W-1:0] kept_level;
  logic [TRACKS-1:0][BIN_W-1:0]   kept_place;
  logic                           operand_valid;
  logic [LEVEL_W-1:0]             operand_level;
  logic signed [BIN_W:0]          operand_offset;
  logic [BIN_W-1:0]               distance;
  logic [LEVEL_W-1:0]             selected_level;
  logic [BIN_W-1:0]               selected_bin;
  logic signed [LEVEL_W-1:0]      shift;
  logic                           below;

  always_comb begin
    selected_level = '0;
    selected_bin = '0;
    for (int j = 0; j < TRACKS; j++) begin
      selected_level = selected_level | (compare_select[j] ? kept_level[j] : '0);
      selected_bin = selected_bin | (compare_select[j] ? kept_place[j] : '0);
    end
  end

  always_ff @(posedge walk_clock) begin
    if (load) begin
      compare_select <= TRACKS'(1);
    end else if (issue) begin
      compare_select <= compare_select << 1;
    end
  end

  always_ff @(posedge walk_clock) begin
    operand_valid <= issue;
    operand_level <= selected_level;
    operand_offset <= signed'({1'b0, candidate_bin}) - signed'({1'b0, selected_bin});
  end

  assign distance = operand_offset[BIN_W] ? BIN_W'(-operand_offset) : BIN_W'(operand_offset);
  assign shift = base + envelope(distance);
  assign below = operand_valid && (operand_level > candidate_level) && (signed'(operand_level) > shift);

  always_ff @(posedge walk_clock) begin
    if (load) begin
      dropped <= 1'b0;
    end else if (below) begin
      dropped <= 1'b1;
    end
  end

  // KEPT TAPS
  logic [TRACKS-1:0] take;

  always_comb begin
    take[0] = !kept_used[0];
    for (int j = 1; j < TRACKS; j++) begin
      take[j] = !kept_used[j] && kept_used[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      kept_used <= '0;
    end else if (keep) begin
      kept_used <= kept_used | take;
    end
  end

  always_ff @(posedge walk_clock) begin
    for (int j = 0; j < TRACKS; j++) begin
      if (keep && take[j]) begin
        kept_level[j] <= candidate_level;
        kept_place[j] <= candidate_bin;
      end
    end
  end

  assign kept_valid = kept_used;
  assign kept_bin = kept_place;

endmodule
