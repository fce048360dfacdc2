#!/bin/bash
# usage: tests/cases/bench/run.sh [work folder]
set -eo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/bench/cases}
mkdir -p "$work/original/rtl"

# patch will not write through a symbolic link, and build/ is one
work=$(cd "$work" && pwd -P)

if ! "$root/tests/bench_sim.sh" "$work/original" "$work/original/rtl" +test=short +test=errors +test=hdr_zero \
     +test=capacity +test=uncredited +test=core_reset +test=workload +test=first_epoch_order \
     +test=link_reset_edge > "$work/original.log" 2>&1; then
  echo "FAIL: the bench fails on rtl/, see $work/original.log"
  exit 1
fi
echo "original: short, errors, hdr_zero, capacity, uncredited, core_reset, workload, first_epoch_order and link_reset_edge pass"

# bad_copy NAME FILE TEST MESSAGE: the run must fail, and with MESSAGE
bad_copy() {
  mkdir -p "$work/$1/rtl"
  if ! patch -s -o "$work/$1/rtl/$2" "$root/rtl/$2" "$here/$1.patch"; then
    echo "FAIL: $1.patch does not apply to rtl/$2"
    exit 1
  fi
  if "$root/tests/bench_sim.sh" "$work/$1" "$work/$1/rtl" "$3" > "$work/$1.log" 2>&1; then
    echo "FAIL: $1 passes $3"
    exit 1
  fi
  if ! grep -q "$4" "$work/$1.log"; then
    echo "FAIL: $1 fails $3 without '$4', see $work/$1.log"
    exit 1
  fi
  echo "$1: fails $3 as expected"
}

# the arbiter keeps link 3 as the link granted last, so the lowest backlogged link always wins
bad_copy held_pointer ocb_merge.sv +test=short "ERROR: .* round-robin order broken"

# the back data follow the drop count while the acknowledge is high
bad_copy back_data ocb_handshake.sv +test=errors "ERROR: .* DROPS[0-3] reads"

# a header limit written as 0 is kept, as in release 1.1, so that link never gets the credit for its first marker
bad_copy hdr_zero_stored ocb_regs.sv +test=hdr_zero "ERROR: .* requests issued and epoch"

# a write counts against the credit limits only from its last data flit, so one credit too many is granted
# while a write with spaced data flits is received
bad_copy late_in_use ocb_link_ingress.sv +test=capacity "ERROR: .* credits more than it issued"

# a write dropped for want of a data credit uses up the header credit that the sender keeps, so the link's next
# marker is dropped as uncredited and the epoch stops
bad_copy header_credit_taken ocb_link_ingress.sv +test=uncredited "ERROR: .* not reached after link 1 dropped a write"

# the first epoch waits for every await flag to clear, as the first merge rules had it
bad_copy first_epoch_await ocb_merge.sv +test=core_reset "ERROR: .* not drained after"

# the data limits reset to 32
bad_copy data_limit_reset ocb_regs.sv +test=workload "ERROR: .* LIMIT0 before the workload reads"

# before the first epoch is set, a link whose number is 0 counts as current, so its reads pass those of epoch 255
bad_copy grant_before_epoch ocb_merge.sv +test=first_epoch_order "ERROR: .* order model: beat .* of epoch 0 issued while link 1 holds"

# linkN_up, the credits and the flit register ignore the link reset until link_active falls two lclkN edges later
bad_copy late_port_reset ocb_link_ingress.sv +test=link_reset_edge "ERROR: .* link[0-3]_up is high at E2"

echo "bench test: passed"
