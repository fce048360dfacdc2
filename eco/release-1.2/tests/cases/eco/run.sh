#!/bin/bash
# usage: tests/cases/eco/run.sh [work folder]
set -eo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/eco-cases}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=("$library/asap7sc7p5t_*_SS_nldm_2*.lib*" "$library/fakeregfile_128x64.lib")
mkdir -p "$work"

# start NAME OLD NEW: the patch from OLD.v to NEW.v, in the background
start() {
  rm -rf "$work/$1" "$work/$1".*
  (
    status=0
    python3 "$root/scripts/eco_patch.py" --old "$here/$2.v" --new "$here/$3.v" --liberty "${liberty[@]}" \
      --out "$work/$1.json" --work "$work/$1" > "$work/$1.log" 2>&1 || status=$?
    echo "$status" > "$work/$1.status"
  ) &
}

fail() {
  echo "FAIL: $1: $2, see $work/$1.log"
  exit 1
}

# expect NAME RESULT CONDITION: the run passes and CONDITION, a Python expression on its patch and log lines, holds
expect() {
  [ "$(cat "$work/$1.status")" = 0 ] || fail "$1" "the script failed"
  python3 - "$work/$1.json" "$work/$1.log" "$3" <<'EOF' || fail "$1" "not $2"
import json
import sys
patch = json.load(open(sys.argv[1]))
log = open(sys.argv[2]).read().splitlines()
masters = sorted(cell["master"] for cell in patch["cells"].values())
added = {net for cell in patch["cells"].values() for net in cell["outputs"].values()}
sources = [entry["source"].get("net") for entry in patch["reconnect"]]
sys.exit(0 if eval("(" + sys.argv[3] + ")") else 1)
EOF
  echo "$1: $2"
}

# reject NAME MESSAGE: the run fails on an ERROR line with MESSAGE and writes no patch
reject() {
  [ "$(cat "$work/$1.status")" != 0 ] || fail "$1" "the script passed"
  grep "^eco patch: ERROR " "$work/$1.log" | grep -qF "$2" || fail "$1" "no ERROR line with '$2'"
  [ ! -e "$work/$1.json" ] || fail "$1" "a patch was written"
  echo "$1: fails as expected"
}

# reading the Liberty files takes most of a run, about 40 s, so every run
# starts at once
start same base base
start restructured base restructured
start next_state base next_state
start output_port base output_port
start wide_equal wide wide_regrouped
start wide_inverted wide wide_inverted
start renamed_register base renamed_register
start missing_register base missing_register
start assign base assign
start loop base loop
start unconnected base unconnected
wait

expect same "0 endpoints changed, 0 cells" '
  patch["changed"] == [] and patch["cells"] == {} and patch["reconnect"] == []
  and patch["compared"] == {"structure": 7, "function": 0}'

# the NAND and the AND in De Morgan form, the AO21 inputs swapped, and buffers on a clock and a data input
expect restructured "0 changed, state_q[0] D, state_q[1] D and y equal as functions" '
  patch["changed"] == [] and patch["cells"] == {} and patch["reconnect"] == []
  and patch["compared"] == {"structure": 4, "function": 3}
  and "compared state_q[0]$_DFF_P_/D: equal (4 patterns)" in log
  and "compared state_q[1]$_DFF_P_/D: equal (8 patterns)" in log
  and "compared y: equal (4 patterns)" in log'

# state_q[1] reads the NAND ahead of state_q[0] in place of state_q[0] itself
expect next_state "state_q[1] D alone changed, one AO21 added on the old NAND, reconnected to state_q[1] D" '
  patch["changed"] == ["state_q[1]$_DFF_P_/D"]
  and "compared state_q[1]$_DFF_P_/D: changed (32 patterns)" in log
  and masters == ["AO21x1_ASAP7_75t_R"] and patch["reused"] == ["_10_"]
  and [(entry.get("cell"), entry.get("pin")) for entry in patch["reconnect"]] == [("state_q[1]$_DFF_P_", "D")]
  and sources[0] in added'

expect output_port "y alone changed, one OR2 added, reconnected to port y" '
  patch["changed"] == ["y"] and "compared y: changed (4 patterns)" in log
  and masters == ["OR2x2_ASAP7_75t_R"]
  and [entry.get("port") for entry in patch["reconnect"]] == ["y"] and sources[0] in added'

# 24 leaves, more than the 20 that are tried by every pattern
expect wide_equal "0 changed, all_q D equal by the SAT proof" '
  patch["changed"] == [] and patch["cells"] == {}
  and "compared all_q$_DFF_P_/D: equal (SAT proof)" in log'

expect wide_inverted "all_q D changed by the SAT counterexample, the inverter and its AND path added" '
  patch["changed"] == ["all_q$_DFF_P_/D"]
  and "compared all_q$_DFF_P_/D: changed (SAT counterexample)" in log
  and masters == ["AND2x2_ASAP7_75t_R", "AND3x1_ASAP7_75t_R", "AND4x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"]
  and patch["reused"] == ["_23_", "_25_", "_26_"]
  and [(entry.get("cell"), entry.get("pin")) for entry in patch["reconnect"]] == [("all_q$_DFF_P_", "D")]
  and sources[0] in added'

reject renamed_register 'endpoints in one netlist only: state_q[1]$_DFF_P_/CLK, state_q[1]$_DFF_P_/D, state_q[2]$_DFF_P_/CLK'
reject missing_register 'endpoints in one netlist only: flag_q$_DFF_P_/CLK, flag_q$_DFF_P_/D'
reject assign 'assign statements are not read: assign y = _07_'
reject loop 'combinational loop through net'
reject unconnected 'input B of _10_ is not connected'

echo "eco patch test: passed"
