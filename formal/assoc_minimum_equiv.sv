// The minimum tree of the plain form picks the same track as the pairwise one-hot select.
module assoc_minimum_equiv
  import chest_pkg::*;
(
  input  logic [TRACKS-1:0]            candidate,
  input  logic [TRACKS-1:0][BIN_W-1:0] key
);

  logic                     tree_found;
  logic [TRACK_INDEX_W-1:0] tree_index;
  logic                     pairwise_found;
  logic [TRACK_INDEX_W-1:0] pairwise_index;

  chest_assoc_plain_minimum u_tree (
    .candidate (candidate),
    .key       (key),
    .found     (tree_found),
    .index     (tree_index)
  );

  assoc_minimum_pairwise u_pairwise (
    .candidate (candidate),
    .key       (key),
    .found     (pairwise_found),
    .index     (pairwise_index)
  );

  always_comb begin
    assert (tree_found == pairwise_found);
    if (tree_found) begin
      assert (tree_index == pairwise_index);
    end
  end

endmodule
