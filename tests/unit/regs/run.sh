#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

build=build/regs/unit
mkdir -p build/regs

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module chest_regs_tb -Mdir $build \
  rtl/chest_pkg.sv rtl/chest_sync.sv rtl/chest_reset_sync.sv rtl/chest_clock_gate.sv \
  rtl/chest_regs_port.sv rtl/chest_regs_core.sv rtl/chest_regs.sv \
  tests/unit/common/ICGx1_ASAP7_75t_L.sv \
  tests/unit/regs/chest_regs_tb.sv > $build.log 2>&1 || { tail -30 $build.log; exit 1; }

status=0
for seed in 1 2 3 4; do
  $build/Vchest_regs_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > $build.$seed.log
  grep -m 10 ERROR $build.$seed.log || true
  grep -E "^(PASS|FAIL)" $build.$seed.log || echo "FAIL chest_regs seed $seed: no verdict"
  grep -q "^PASS" $build.$seed.log || status=1
done
exit $status
