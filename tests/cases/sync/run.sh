#!/bin/bash
# usage: tests/cases/sync/run.sh DATABASE [work folder]
set -eo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=$(realpath "$1")
work=${2:-$root/build/sync-cases}
mkdir -p "$work"

if ! CHECK_DB="$database" openroad -no_init -exit "$root/scripts/check_sync.tcl" > "$work/original.log" 2>&1; then
  echo "FAIL: the synchronizer check fails on $database, see $work/original.log"
  exit 1
fi
echo "original: $(grep 'synchronizer pairs:' "$work/original.log")"

# bad_copy CASE MESSAGE: the check must fail on the copy, and with MESSAGE
bad_copy() {
  if ! CHECK_DB="$database" CASE=$1 OUT="$work/$1.odb" openroad -no_init -exit "$here/bad.tcl" > "$work/$1.make.log" 2>&1 \
     || [ ! -f "$work/$1.odb" ]; then
    echo "FAIL: the copy $1 was not made, see $work/$1.make.log"
    exit 1
  fi
  if CHECK_DB="$work/$1.odb" openroad -no_init -exit "$root/scripts/check_sync.tcl" > "$work/$1.log" 2>&1; then
    echo "FAIL: the check passes $1"
    exit 1
  fi
  if ! grep -q "$2" "$work/$1.log"; then
    echo "FAIL: the check fails $1 without '$2', see $work/$1.log"
    exit 1
  fi
  echo "$1: fails as expected"
  rm -f "$work/$1.odb"
}

# a second stage 10 um along the row
bad_copy apart "FAIL: .* um from its second stage"

# a second stage in the next row
bad_copy other_row "FAIL: .* stand in different rows"

# a buffer hung on the first stage's output
bad_copy extra_load "FAIL: .* also drives extra_load_buffer/A"

# a repair buffer between the two stages
bad_copy buffered "FAIL: .* does not drive a second stage's data input"

echo "synchronizer check test: passed"
