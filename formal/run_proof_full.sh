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

# RUNS
# The order registers are proved one track a run and the claims one bit a run, with claim_hit at BIT = TRACKS.
runs=$work/runs.txt
: > $runs
index=0
while [ $index -le $tracks ]; do
  if [ $index -lt $tracks ]; then
    sed "s/^read_slang --top assoc_order /read_slang -G TRACK=$index --top assoc_order /" \
      $work/assoc_order.sby > $work/assoc_order_$index.sby
    grep -q "TRACK=$index " $work/assoc_order_$index.sby
    echo "order_$index $work/assoc_order_$index.sby prove" >> $runs
  fi
  sed "s/^claim: read_slang -G PART=0 -G BIT=0 /claim: read_slang -G PART=0 -G BIT=$index /" \
    $work/assoc_equiv_events.sby > $work/assoc_equiv_claim_$index.sby
  grep -q "BIT=$index " $work/assoc_equiv_claim_$index.sby
  echo "claim_$index $work/assoc_equiv_claim_$index.sby claim" >> $runs
  index=$((index + 1))
done
echo "state $work/assoc_equiv_state.sby prove" >> $runs
echo "opens $work/assoc_equiv_events.sby opens" >> $runs
echo "replaces $work/assoc_equiv_events.sby replaces" >> $runs
echo "index $work/assoc_equiv_events.sby index" >> $runs

# Each run must end in PASS within the limit. sby exits non-zero on a failure, an error or an undecided proof, and
# timeout on a time-out.
xargs -P $jobs -L 1 sh -c 'timeout '$limit' sby -f -d '$work'/$0 $1 $2 > '$work'/$0.out 2>&1 || { echo "run_proof_full: $0 did not pass"; exit 255; }' < $runs

echo "run_proof_full: every proof passed at $tracks tracks"
