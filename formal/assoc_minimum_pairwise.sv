// Masked minimum as a one-hot select over pairwise order bits, for the equivalence proof.
module assoc_minimum_pairwise
  import chest_pkg::*;
(
  input  logic [TRACKS-1:0]            candidate,
  input  logic [TRACKS-1:0][BIN_W-1:0] key,
  output logic                         found,
  output logic [TRACK_INDEX_W-1:0]     index
);

  logic [TRACKS-1:0] select;

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      select[i] = candidate[i];
      for (int j = 0; j < i; j++) begin
        select[i] = select[i] & (~candidate[j] | (key[i] < key[j]));
      end
      for (int j = i + 1; j < TRACKS; j++) begin
        select[i] = select[i] & (~candidate[j] | (key[i] <= key[j]));
      end
    end
  end

  always_comb begin
    index = '0;
    for (int i = 0; i < TRACKS; i++) begin
      index = index | (select[i] ? TRACK_INDEX_W'(i) : '0);
    end
  end

  assign found = |candidate;

endmodule
