#!/bin/sh
# Builds and runs the wou_regs unit testbench on an RTL folder, passing any further
# arguments to the simulation; exits non-zero unless it passes.
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
if [ $# -gt 0 ]; then shift; fi
build=build/unit/wou_regs
mkdir -p "$build"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --threads 1 -j 4 \
  --top-module wou_regs_tb --Mdir "$build/obj" \
  "$rtl/wou_regs.sv" "$rtl/wou_sync.sv" "$rtl/wou_reset_sync.sv" "$rtl/wou_revision_bit.sv" \
  model/cells/TIEHIx1_ASAP7_75t_R.v model/cells/TIELOx1_ASAP7_75t_R.v \
  tests/unit/wou_regs_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  log="$build/seed$seed.log"
  "$build/obj/Vwou_regs_tb" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1 || status=1
  last=$(grep "^BENCH" "$log" | tail -n 1)
  echo "seed $seed: $last"
  [ "$last" = "BENCH PASS" ] || { grep -m 10 "ERROR\|%Error\|Assertion" "$log"; status=1; }
done
exit $status
