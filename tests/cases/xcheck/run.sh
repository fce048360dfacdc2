#!/bin/sh
# usage: tests/cases/xcheck/run.sh [netlist.v | database.odb]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
input=${1:-$root/build/flow/results/asap7/ocb/base/6_final.v}
work=$root/build/scan/cases/xcheck
mkdir -p "$work"

if ! "$root/scripts/reset_xcheck.py" "$input" --work "$work/netlist" > "$work/netlist.log" 2>&1; then
  echo "FAIL: the netlist fails the reset simulation, see $work/netlist.log"
  exit 1
fi
echo "netlist: passes"

# a database is written out as a netlist by the first run
netlist=$input
case $input in
  *.odb) netlist=$work/netlist/$(basename "$input" .odb).v ;;
esac

"$here/remove_reset.py" "$netlist" "$work/no_reset.v" fab_valid
if "$root/scripts/reset_xcheck.py" "$work/no_reset.v" --work "$work/no_reset" > "$work/no_reset.log" 2>&1; then
  echo "FAIL: no_reset passes"
  exit 1
fi
if ! grep -q "FAIL: fab_valid is x" "$work/no_reset.log"; then
  echo "FAIL: no_reset fails without 'FAIL: fab_valid is x', see $work/no_reset.log"
  exit 1
fi
echo "no_reset: fails as expected"

echo "reset simulation test: passed"
