// The order registers of the restructured association agree with the tap and track registers they were computed from.
module assoc_order_invariant
  import chest_pkg::*;
#(
  parameter int TRACK = -1              // the terms of this track alone, or of every track
)
(
  input  logic [2:0]                     state,
  input  logic                           bundled,
  input  logic [3:0]                     gate,
  input  logic [BIN_W-1:0]               tap_bin,
  input  logic [TRACKS-1:0][BIN_W-1:0]   track_delay,
  input  logic [TRACKS-1:0][7:0]         track_presence,
  input  logic [TRACKS-1:0]              candidate,
  input  logic [TRACKS*(TRACKS-1)/2-1:0] order,
  output logic                           holds
);

  localparam logic [2:0] LOOP = 3'd2;
  localparam logic [2:0] SECOND = 3'd3;

  function automatic int pair(input int i, input int j);
    pair = i * TRACKS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic logic [BIN_W-1:0] distance(input logic [BIN_W-1:0] a, input logic [BIN_W-1:0] b);
    distance = (a >= b) ? a - b : b - a;
  endfunction

  function automatic logic [2:0] history_count(input logic [6:0] history);
    history_count = '0;
    for (int b = 0; b < 7; b++) begin
      history_count = history_count + 3'(history[b]);
    end
  endfunction

  // Every track is covered, valid or not, since each register was computed from the track's own delay and presence.
  always_comb begin
    holds = 1'b1;
    for (int i = 0; i < TRACKS; i++) begin
      if ((TRACK >= 0) & (i != TRACK)) begin
        continue;
      end
      if (state == LOOP) begin
        holds = holds & (candidate[i] == (distance(tap_bin, track_delay[i]) <= BIN_W'(gate)));
      end
      if ((state == SECOND) & bundled) begin
        holds = holds & candidate[i];
      end
      for (int j = i + 1; j < TRACKS; j++) begin
        if (state == LOOP) begin
          holds = holds & (order[pair(i, j)]
                           == (distance(tap_bin, track_delay[i]) <= distance(tap_bin, track_delay[j])));
        end
        if ((state == SECOND) & bundled) begin
          holds = holds & (order[pair(i, j)]
                           == (history_count(track_presence[i][6:0]) <= history_count(track_presence[j][6:0])));
        end
      end
    end
  end

endmodule
