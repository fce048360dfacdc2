#!/bin/sh
# usage: tests/cases/scan/run.sh [netlist.v | database.odb]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
input=${1:-$root/build/flow/results/asap7/ocb/base/6_final.v}
work=$root/build/scan/cases/scan
mkdir -p "$work"

expect_failure() {
  name=$1
  message=$2
  if "$root/scripts/scan_shift.py" "$work/$name.v" --work "$work/$name" > "$work/$name.log" 2>&1; then
    echo "FAIL: $name passes"
    exit 1
  fi
  if ! grep -q "$message" "$work/$name.log"; then
    echo "FAIL: $name fails without '$message', see $work/$name.log"
    exit 1
  fi
  echo "$name: fails as expected"
}

if ! "$root/scripts/scan_shift.py" "$input" --work "$work/netlist" > "$work/netlist.log" 2>&1; then
  echo "FAIL: the netlist fails the scan shift simulation, see $work/netlist.log"
  exit 1
fi
echo "netlist: passes"

# a database is written out as a netlist by the first run
netlist=$input
case $input in
  *.odb) netlist=$work/netlist/$(basename "$input" .odb).v ;;
esac

"$here/edit_flop.py" "$netlist" "$work/cut_chain.v" SI "1'b0"
expect_failure cut_chain "FAIL: chain [0-9]* is cut"

"$here/edit_flop.py" "$netlist" "$work/scan_enable_low.v" SE "1'b0"
expect_failure scan_enable_low "FAIL: 1 of 16 chains"

echo "scan shift test: passed"
