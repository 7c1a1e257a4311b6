#!/bin/sh
# Usage: formal/run_proof_full.sh [TRACKS [SECONDS [JOBS]]], by default the package's TRACKS
set -e
cd "$(dirname "$0")/.."

tracks=${1:-$(sed -n 's/.*localparam int TRACKS = \([0-9]*\);.*/\1/p' rtl/chest_pkg.sv)}
limit=${2:-1800}
jobs=${3:-3}
work=build/formal_full/tracks$tracks
mkdir -p $work

# Package copy at the requested size
sed "s/localparam int TRACKS = [0-9]*;/localparam int TRACKS = $tracks;/" rtl/chest_pkg.sv > $work/chest_pkg.sv
grep -q "TRACKS = $tracks;" $work/chest_pkg.sv

for proof in assoc_order assoc_equiv_state assoc_equiv_events; do
  sed "s|^\.\./rtl/chest_pkg.sv|$(pwd)/$work/chest_pkg.sv|; s|^\.\./rtl/|$(pwd)/rtl/|; s|^\([a-z_]*\.sv\)$|$(pwd)/formal/\1|" \
    formal/$proof.sby > $work/$proof.sby
done

# One copy of the claim task for every bit, and one for claim_hit at BIT = TRACKS
bit=0
while [ $bit -le $tracks ]; do
  sed "s/^claim: read_slang -G PART=0 -G BIT=0 /claim: read_slang -G PART=0 -G BIT=$bit /" \
    $work/assoc_equiv_events.sby > $work/assoc_equiv_claim_$bit.sby
  bit=$((bit + 1))
done

# LEMMAS
# Each run must end in PASS within the limit. sby exits non-zero on a failure, an error or an undecided proof, and
# timeout on a time-out.
timeout $limit sby -f -d $work/order $work/assoc_order.sby prove
timeout $limit sby -f -d $work/state $work/assoc_equiv_state.sby prove

# CLAIM EVENTS
{
  bit=0
  while [ $bit -le $tracks ]; do
    echo "claim_$bit $work/assoc_equiv_claim_$bit.sby claim"
    bit=$((bit + 1))
  done
  echo "opens $work/assoc_equiv_events.sby opens"
  echo "replaces $work/assoc_equiv_events.sby replaces"
} | xargs -P $jobs -L 1 sh -c 'timeout '$limit' sby -f -d '$work'/events_$0 $1 $2 > '$work'/events_$0.out 2>&1 || { echo "run_proof_full: $0 did not pass"; exit 255; }'
timeout $limit sby -f -d $work/events_index $work/assoc_equiv_events.sby index

echo "run_proof_full: every proof passed at $tracks tracks"
