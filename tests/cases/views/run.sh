#!/bin/sh
# The abstract check must pass on the built abstract and fail on each bad
# copy of it or of the feed points.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=${VIEWS_ODB:-$root/build/flow/results/asap7/ocb/base/6_final.odb}
abstract=${VIEWS_LEF:-$root/build/views/ocb.lef}
sources=$root/signoff/ocb.sources.toml
work=${VIEWS_WORK:-$root/build/views/work/cases}
mkdir -p "$work"

check() {
  VIEWS_ODB="$database" VIEWS_LEF="$1" VIEWS_SOURCES="$2" \
    openroad -no_init -threads 4 -exit "$root/flow/scripts/views_lef_check.tcl"
}

expect_failure() {
  name=$1
  message=$2
  if check "$3" "$4" > "$work/$name.log" 2>&1; then
    echo "FAIL: $name passes"
    exit 1
  fi
  if ! grep -q "$message" "$work/$name.log"; then
    echo "FAIL: $name fails without '$message', see $work/$name.log"
    exit 1
  fi
  echo "$name: fails as expected"
}

if ! check "$abstract" "$sources" > "$work/abstract.log" 2>&1; then
  echo "FAIL: the built abstract fails its check, see $work/abstract.log"
  exit 1
fi
echo "abstract: passes"

# no VSS pin
sed '/^  PIN VSS$/,/^  END VSS$/d' "$abstract" > "$work/no_ground_pin.lef"
expect_failure no_ground_pin "supply pin VSS is missing" "$work/no_ground_pin.lef" "$sources"

# the M9 obstruction that the stock abstract puts over the supply pins
sed 's/^    LAYER M8 ;$/    LAYER M9 ;\n     RECT  0 0 213.84 108 ;\n&/' "$abstract" > "$work/covered_supply_pins.lef"
expect_failure covered_supply_pins "obstructions cover 39 of the 39 pin shapes of VDD" "$work/covered_supply_pins.lef" "$sources"

# M3 left open
sed '/^    LAYER M3 ;$/,+1d' "$abstract" > "$work/open_layer.lef"
expect_failure open_layer "no obstruction on M3 covers" "$work/open_layer.lef" "$sources"

# clk_core on another layer
sed '/^  PIN clk_core$/,/^  END clk_core$/s/LAYER M4 ;/LAYER M6 ;/' "$abstract" > "$work/clock_pin_layer.lef"
expect_failure clock_pin_layer "pin clk_core has 1 shapes that differ" "$work/clock_pin_layer.lef" "$sources"

# a VDD feed point between two straps
sed '0,/\["M9", 210.330, 6.480\]/s//["M9", 207.630, 6.480]/' "$sources" > "$work/feed_between_straps.toml"
expect_failure feed_between_straps "VDD has no pin under its feed point on M9 at 207.630 6.480" \
  "$abstract" "$work/feed_between_straps.toml"

# a line that the check does not read
sed 's/^sources.VSS = \[$/sources.VSS = [ # ground/' "$sources" > "$work/unread_line.toml"
expect_failure unread_line "line [0-9]* is not understood" "$abstract" "$work/unread_line.toml"

echo "abstract check test: passed"
