#!/bin/sh
# usage: scripts/measure.sh [database.odb]
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/asap7/ocb/base/6_final.odb}
if [ ! -f "$database" ]; then
  echo "measure: no database $database"
  exit 1
fi
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
output=${MEASURE_OUT:-$root/build/measure}
mkdir -p "$output"
output=$(cd "$output" && pwd)
rm -f "$output"/corner_*.dict "$output"/floorplan.log "$output"/measure.json "$output"/report.txt "$output"/offsets.*

# Liberty lists of the flow
settings=$(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$output" print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR)
setting() {
  echo "$settings" | sed -n "s/^$1: //p"
}
export MEASURE_DB="$database"
export MEASURE_OUT="$output"
export MEASURE_SDC="${MEASURE_SDC:-$root/flow/sdc/ocb_func.sdc}"
export MEASURE_SLOW_LIBS="${MEASURE_SLOW_LIBS:-$(setting SLOW_LIB_FILES)}"
export MEASURE_FAST_LIBS="${MEASURE_FAST_LIBS:-$(setting FAST_LIB_FILES)}"
export MEASURE_RC="${MEASURE_RC:-$(setting PLATFORM_DIR)/setRC.tcl}"

# The kit has one set of extraction rules, so the flow's SPEF serves both corners.
spef="${database%.odb}.spef"
if [ -f "$spef" ]; then
  export MEASURE_SLOW_SPEF="${MEASURE_SLOW_SPEF-$spef}"
  export MEASURE_FAST_SPEF="${MEASURE_FAST_SPEF-$spef}"
fi

# One session a corner, so that no latency mixes the corners.
for corner in slow fast; do
  MEASURE_CORNER=$corner openroad -no_init -threads 4 -exit "$root/scripts/measure.tcl" \
    > "$output/$corner.log" 2>&1 || echo "measure: the $corner session failed, see $output/$corner.log"
done
"$root/scripts/check_floorplan.sh" "$root/flow/config.mk" "$database" > "$output/floorplan.log" 2>&1 || true

status=0
openroad -no_init -threads 4 -exit "$root/scripts/measure.tcl" > "$output/summary.log" 2>&1 || status=$?
if [ ! -f "$output/report.txt" ]; then
  echo "measure: no report, see $output/summary.log"
  exit 1
fi
cat "$output/report.txt"
exit $status
