#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

build=build/fft/unit
mkdir -p $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --timescale 1ns/1ps --top-module chest_fft_tb -Mdir $build/obj \
  rtl/chest_pkg.sv rtl/chest_clock_gate.sv \
  rtl/chest_sram_rf128x64.sv rtl/chest_sram_rf64x64.sv \
  sim/models/fakeregfile_128x64.sv sim/models/fakeregfile_64x64.sv \
  rtl/chest_fft_feed.sv rtl/chest_fft_control.sv rtl/chest_fft_input.sv \
  rtl/chest_fft_butterfly.sv rtl/chest_fft_delay.sv rtl/chest_fft_ram_delay.sv \
  rtl/chest_fft_twiddle.sv rtl/chest_fft_booth.sv rtl/chest_fft_compress.sv rtl/chest_fft_multiplier.sv \
  rtl/chest_fft_constant_rows.sv rtl/chest_fft_constant_multiplier.sv rtl/chest_fft_output.sv rtl/chest_fft.sv \
  tests/unit/common/ICGx1_ASAP7_75t_L.sv \
  tests/unit/fft/chest_fft_tb.sv > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }

status=0
for run in "1 3 20" "2 0 0" "3 10 60"; do
  set -- $run
  python3 tests/unit/fft/make_vectors.py $build/vectors_$1.hex --seed $1 --frames 40
  $build/obj/Vchest_fft_tb +vectors=$build/vectors_$1.hex +seed=$1 +gap=$2 +hold=$3 \
    +verilator+seed+$1 +verilator+rand+reset+2 > $build/run_$1.log 2>&1 || true
  echo "seed $1, gaps $2%, hold $3 per mille:"
  grep -E "ERROR|LATENCY|FRAMES|HOLD|PRIORITY|PASS|FAIL" $build/run_$1.log | head -12
  grep -q "^PASS" $build/run_$1.log || status=1
done
if [ $status = 0 ]; then echo "PASS"; else echo "FAIL"; fi
exit $status
