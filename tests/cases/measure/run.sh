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

figure() {
  sed -n "s/^  \"$2\": \([^,]*\),\?\$/\1/p" "$work/$1/measure.json"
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
for name in slvt_share_pct offsets scan_chains floorplan_failures; do
  if missed original $name; then
    echo "FAIL: $database already misses $name, so the bad copies can't show a failure"
    exit 1
  fi
done
echo "original: slvt_share_pct, offsets, scan_chains and floorplan_failures pass," \
  "offset of $sink $(offset original) ps at SS, utilization $(figure original utilization_pct)%"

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

edit broken_chain
if measure broken_chain "$work/broken_chain.odb"; then
  echo "FAIL: broken_chain passes"
  exit 1
fi
if ! missed broken_chain scan_chains || ! grep -q "^scan_chains .* chain [0-9]* stops at " "$work/broken_chain/report.txt"; then
  echo "FAIL: broken_chain fails without a chain that stops, see $work/broken_chain/report.txt"
  exit 1
fi
echo "broken_chain: fails as expected, $(grep '^scan_chains' "$work/broken_chain/report.txt")"

# the floorplan check's own bad input, judged on the final database
PLACED_DB=$database EDITED_DB=$work/moved_macro.odb openroad -no_init -exit "$root/tests/cases/floorplan/moved_macro.tcl" \
  > "$work/moved_macro_edit.log" 2>&1
if measure moved_macro "$work/moved_macro.odb"; then
  echo "FAIL: moved_macro passes"
  exit 1
fi
if ! missed moved_macro floorplan_failures || ! grep -q "^floorplan_failures .*header macro" "$work/moved_macro/report.txt"; then
  echo "FAIL: moved_macro fails without the header macro, see $work/moved_macro/report.txt"
  exit 1
fi
echo "moved_macro: fails as expected"

# Fill, decap and tap cells are no part of the utilization, so removing them
# changes no figure of it.
edit no_fill
measure no_fill "$work/no_fill.odb" || true
for name in utilization_pct cell_utilization_pct cell_area_um2 hold_buffer_area_pct; do
  before=$(figure original $name)
  after=$(figure no_fill $name)
  if [ -z "$before" ] || [ "$before" != "$after" ]; then
    echo "FAIL: $name is '$before' with fill, decap and taps and '$after' without, see $work/no_fill/report.txt"
    exit 1
  fi
done
echo "no_fill: utilization $(figure no_fill utilization_pct)% as with fill, decap and taps"

echo "measure test: passed"
