#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
build=${UNIT_BUILD:-build/unit}/wou_egress
log=$build/sim.log
mkdir -p "$build"

# The simulator command comes from make, so a run outside make stops here.
[ -n "$SIM_RTL" ] || { echo "SIM_RTL is not set: run make unit-egress" >&2; exit 1; }
[ -r "$rtl/wou_egress.sv" ] || { echo "no $rtl/wou_egress.sv" >&2; exit 1; }

printf '%s\n' "$rtl/wou_egress.sv" "$rtl/wou_clock_gate.sv" model/cells/ICGx1_ASAP7_75t_R.v \
  tests/unit/wou_egress_tb.sv > "$build/files.f"

status=0
$SIM_RTL -f "$build/files.f" --top wou_egress_tb > "$log" 2>&1 || status=1
last=$(grep "^BENCH" "$log" | tail -n 1)
echo "$rtl: ${last:-no BENCH line}, log in $log"
[ "$last" = "BENCH PASS" ] || status=1
if grep -q "ERROR\|FATAL\|%Error\|Assertion" "$log"; then
  grep -m 10 "ERROR\|FATAL\|%Error\|Assertion" "$log"
  status=1
elif [ $status -ne 0 ]; then
  tail -n 10 "$log"
fi
exit $status
