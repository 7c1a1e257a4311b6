// Masked minimum tree over the track keys, ties to the lower index.
module chest_assoc_plain_minimum
  import chest_pkg::*;
(
  input  logic [TRACKS-1:0]            candidate,
  input  logic [TRACKS-1:0][BIN_W-1:0] key,
  output logic                         found,
  output logic [TRACK_INDEX_W-1:0]     index
);

  localparam int LEVELS = $clog2(TRACKS);
  localparam int LEAVES = 1 << LEVELS;

  logic                     node_found [2*LEAVES];
  logic [BIN_W-1:0]         node_key   [2*LEAVES];
  logic [TRACK_INDEX_W-1:0] node_index [2*LEAVES];
  logic                     take_left;

  always_comb begin
    node_found[0] = 1'b0;
    node_key[0] = '0;
    node_index[0] = '0;
    take_left = 1'b0;
    for (int i = 0; i < LEAVES; i++) begin
      node_found[LEAVES + i] = 1'b0;
      node_key[LEAVES + i] = '0;
      node_index[LEAVES + i] = TRACK_INDEX_W'(i);
      if (i < TRACKS) begin
        node_found[LEAVES + i] = candidate[i];
        node_key[LEAVES + i] = key[i];
      end
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      take_left = node_found[2*n] & (~node_found[2*n + 1] | (node_key[2*n] <= node_key[2*n + 1]));
      node_found[n] = node_found[2*n] | node_found[2*n + 1];
      node_key[n] = take_left ? node_key[2*n] : node_key[2*n + 1];
      node_index[n] = take_left ? node_index[2*n] : node_index[2*n + 1];
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
