#!/bin/sh
# usage: tests/cases/measure/run.sh [database.odb]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=$(realpath "${1:-$root/build/flow/results/asap7/ocb/base/6_final.odb}")
work=$root/build/measure/cases
mkdir -p "$work"
sink='gen_link[0].u_hdr_ram.u_macro/rclk'

measure() {
  MEASURE_OUT="$work/$1" "$root/scripts/measure.sh" "$2" > "$work/$1.log" 2>&1
}

missed() {
  grep -q "\"missed\": .*\"$2\"" "$work/$1/measure.json"
}

edit() {
  SOURCE_DB=$database EDITED_DB=$work/$1.odb openroad -no_init -exit "$here/$1.tcl" > "$work/$1_edit.log" 2>&1
}

# offset of the sink at SS, from the offset table
offset() {
  grep -F "$sink,clk_core," "$work/$1/offsets.csv" | head -n 1 | cut -d, -f4
}

measure original "$database" || true
if [ ! -f "$work/original/measure.json" ]; then
  echo "FAIL: no measurement of $database, see $work/original.log"
  exit 1
fi
for figure in slvt_share_pct offsets; do
  if missed original $figure; then
    echo "FAIL: $database already misses $figure, so the bad copies can't show a failure"
    exit 1
  fi
done
echo "original: slvt_share_pct and offsets pass, offset of $sink $(offset original) ps at SS"

edit slvt_swap
if measure slvt_swap "$work/slvt_swap.odb"; then
  echo "FAIL: slvt_swap passes"
  exit 1
fi
if ! missed slvt_swap slvt_share_pct || ! missed slvt_swap slvt_logic_share_pct; then
  echo "FAIL: slvt_swap fails without missing the SLVT share, see $work/slvt_swap/report.txt"
  exit 1
fi
echo "slvt_swap: fails as expected, $(grep '^slvt_share_pct' "$work/slvt_swap/report.txt")"

edit early_clock_pin
if measure early_clock_pin "$work/early_clock_pin.odb"; then
  echo "FAIL: early_clock_pin passes"
  exit 1
fi
moved=$(offset early_clock_pin)
if ! missed early_clock_pin offsets || [ -z "$moved" ] || ! awk -v x="$moved" 'BEGIN { exit !(x < -100) }'; then
  echo "FAIL: early_clock_pin fails without $sink outside 100 ps, see $work/early_clock_pin/report.txt"
  exit 1
fi
echo "early_clock_pin: fails as expected, offset of $sink $moved ps at SS"

echo "measure test: passed"
