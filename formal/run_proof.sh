#!/bin/sh
# Usage: formal/run_proof.sh TRACKS [prove|bounded]
set -e
cd "$(dirname "$0")/.."

tracks=${1:-8}
task=${2:-prove}
work=build/formal/tracks$tracks
mkdir -p $work

# Package copy at the requested size
sed "s/localparam int TRACKS = [0-9]*;/localparam int TRACKS = $tracks;/" rtl/chest_pkg.sv > $work/chest_pkg.sv
grep -q "TRACKS = $tracks;" $work/chest_pkg.sv

for proof in assoc_minimum assoc_equiv; do
  sed "s|^\.\./rtl/chest_pkg.sv|$(pwd)/$work/chest_pkg.sv|; s|^\.\./rtl/|$(pwd)/rtl/|; s|^\([a-z_]*\.sv\)$|$(pwd)/formal/\1|" \
    formal/$proof.sby > $work/$proof.sby
done

sby -f -d $work/minimum $work/assoc_minimum.sby
sby -f -d $work/equiv_$task $work/assoc_equiv.sby $task
