#!/bin/sh
# usage: tb/unit/run_lane.sh [CASE.vec ...], default every case in tests/cases/lane
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module lane_tb --Mdir "$build/obj" -o lane_tb \
  "$root/tb/unit/lane_tb.sv" \
  "$root/rtl/corr_lane.sv" "$root/rtl/code_gen.sv" "$root/rtl/lane_wipe.sv" \
  "$root/rtl/clock_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- "$root"/tests/cases/lane/*.vec
fi

status=0
for vec in "$@"; do
  if [ ! -f "$vec" ]; then
    echo "BENCH FAIL $vec: no such case"
    status=1
    continue
  fi
  log=$build/$(basename "${vec%.vec}").log
  "$build/obj/lane_tb" +case="${vec%.vec}" > "$log" 2>&1 || true
  grep -E "^(mismatch|cover)" "$log" | head -6
  result=$(grep "^BENCH" "$log" || true)
  echo "${result:-BENCH FAIL $vec: no result}"
  case "$result" in
    "BENCH PASS"*) ;;
    *) status=1 ;;
  esac
done
exit $status
