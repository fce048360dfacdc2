# Trial t10 (runs/t10_balance_on_final_global_route.rst), not part of the
# flow: clk_core balanced after global route, on the parasitics of the
# global routes that go to detailed routing. runs/t10/test.tcl loads a
# global-routed database in an ORFS session and sources this script as a
# POST_GLOBAL_ROUTE_TCL hook would run.
#
# The tree stage balances clk_core on a global route of its own
# (cts_post.tcl), but its repairs and the global route stage's repairs and
# incremental routes come after. In run r26 the latest flip-flop read
# 366.9 ps on the tree stage's route, 381.9 ps on a global route of the
# tree stage's database, and 395.6 ps on the flow's global route, whose
# parasitics were then within -46.4 to -22.7 ps of the sign-off's extraction
# (a standard deviation of 3.8 ps). The sign-off then measured 96.5 ps of
# skew at SS (at most 80). Here the branches are balanced once more on the
# final global route, and timing is repaired after it:
#   late:  while leaf nets within OCB_GRT_LATE_WINDOW of the latest arrival
#          have a repeater above them (a delay buffer, or a buffer that is
#          the only load of its input net), the nearest such repeater of each
#          is taken out, if every flip-flop below it stays at least
#          OCB_GRT_REPEATER_GAIN above the earliest arrival; for at most
#          OCB_GRT_LATE_ROUNDS rounds, and while the latest arrival falls;
#   early: a leaf net whose earliest flip-flop is more than
#          OCB_GRT_SKEW_TARGET ahead of the latest arrival gets one more
#          buffer of the tree's type at the centre of its flip-flops; a
#          buffer after which its leaf's latest flip-flop passes the latest
#          arrival is taken out again; for at most OCB_GRT_EARLY_ROUNDS
#          rounds.
# Times are late arrivals in ps at SS with the 5% late derate.

source [file join [file dirname [info script]] clock_procs.tcl]

# settings of the step, in ps
set ::env(OCB_GRT_LATE_WINDOW) 10
set ::env(OCB_GRT_LATE_ROUNDS) 3
# what a repeater's removal may take off the flip-flops below it
set ::env(OCB_GRT_REPEATER_GAIN) 20
# The skew at most 80 ps at SS is measured without the derate, about 6% less
# than these arrivals spread (run r26: 96.5 ps against 102.9), and these
# parasitics erred by up to 12 ps either way about their mean.
set ::env(OCB_GRT_SKEW_TARGET) 65
set ::env(OCB_GRT_EARLY_ROUNDS) 2

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clock_root [[$block findBTerm $::env(OCB_EARLY_LEAF_CLOCK)] getNet]

proc ocb_grt_update {} {
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
set windows [ocb_leaf_windows $clock_root]
set start_latest [ocb_latest $windows]
set start_earliest [ocb_earliest $windows]
puts [format "OCB GRT: clk_core on the final global route, latest flip-flop arrival %.1f ps, earliest %.1f ps, %d leaf nets" \
  $start_latest $start_earliest [llength $windows]]

# late
set removed_total 0
for {set round 0} {$round < $::env(OCB_GRT_LATE_ROUNDS)} {incr round} {
  set latest [ocb_latest $windows]
  set earliest [ocb_earliest $windows]
  set removals {}
  set pinned 0
  foreach window $windows {
    lassign $window net first last
    if {$last < $latest - $::env(OCB_GRT_LATE_WINDOW)} {
      continue
    }
    set repeater [ocb_repeater_above $net]
    if {$repeater eq "NULL"} {
      incr pinned
      continue
    }
    set name [$repeater getName]
    if {[dict exists $removals $name]} {
      continue
    }
    set below [ocb_leaf_windows [[$repeater findITerm Y] getNet]]
    if {[ocb_earliest $below] - $::env(OCB_GRT_REPEATER_GAIN) < $earliest} {
      incr pinned
      continue
    }
    dict set removals $name $repeater
  }
  if {![dict size $removals]} {
    puts [format "OCB GRT: late round %d, latest %.1f ps, no repeater to take out above %d leaf nets" \
      $round $latest $pinned]
    break
  }
  log_cmd global_route -start_incremental
  dict for {name repeater} $removals {
    ocb_remove_buffer $repeater
  }
  log_cmd global_route -end_incremental
  estimate_parasitics -global_routing
  set windows [ocb_leaf_windows $clock_root]
  incr removed_total [dict size $removals]
  set after [ocb_latest $windows]
  puts [format "OCB GRT: late round %d, latest %.1f ps before, %d repeaters taken out (%s), latest %.1f ps, earliest %.1f ps after" \
    $round $latest [dict size $removals] [join [dict keys $removals] " "] $after [ocb_earliest $windows]]
  if {$after >= $latest} {
    break
  }
}

# early
set added_total 0
set undone_total 0
set delay_index 0
for {set round 0} {$round < $::env(OCB_GRT_EARLY_ROUNDS)} {incr round} {
  set latest [ocb_latest $windows]
  set floor [expr {$latest - $::env(OCB_GRT_SKEW_TARGET)}]
  set added {}
  log_cmd global_route -start_incremental
  foreach window $windows {
    lassign $window net first last
    if {$first >= $floor} {
      continue
    }
    # The buffer is made in the database: insert_buffer left the
    # parasitics in a state that estimate_parasitics refused (EST-0104).
    set iterms [lmap pin [ocb_clock_pins $net] {sta::sta_to_db_pin $pin}]
    lassign [ocb_centre $iterms] x y
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_grt_delay_$delay_index]
    set leaf [odb::dbNet_create $block clknet_grt_delay_$delay_index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr delay_index
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental
  estimate_parasitics -global_routing
  if {![llength $added]} {
    puts [format "OCB GRT: early round %d, latest %.1f ps, no leaf net more than %s ps early" \
      $round $latest $::env(OCB_GRT_SKEW_TARGET)]
    break
  }
  set undone {}
  foreach buffer $added {
    set pins [ocb_clock_pins [[$buffer findITerm Y] getNet]]
    set last [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$last > $latest} {
      lappend undone $buffer
    }
  }
  if {[llength $undone]} {
    log_cmd global_route -start_incremental
    foreach buffer $undone {
      ocb_remove_buffer $buffer
    }
    log_cmd global_route -end_incremental
    estimate_parasitics -global_routing
  }
  set windows [ocb_leaf_windows $clock_root]
  incr added_total [expr {[llength $added] - [llength $undone]}]
  incr undone_total [llength $undone]
  puts [format "OCB GRT: early round %d, latest %.1f ps, floor %.1f ps, %d leaf nets delayed, %d of them taken back as too late; latest %.1f ps, earliest %.1f ps after" \
    $round $latest $floor [llength $added] [llength $undone] [ocb_latest $windows] [ocb_earliest $windows]]
}

set windows [ocb_leaf_windows $clock_root]
puts [format "OCB GRT: clk_core balanced: %d repeaters taken out, %d delay buffers kept, %d taken back; latest %.1f ps (%.1f before), earliest %.1f ps (%.1f before), spread %.1f ps (%.1f before)" \
  $removed_total $added_total $undone_total [ocb_latest $windows] $start_latest \
  [ocb_earliest $windows] $start_earliest \
  [expr {[ocb_latest $windows] - [ocb_earliest $windows]}] [expr {$start_latest - $start_earliest}]]

# timing after the tree's changes
# Delayed flip-flops capture later, and the repair that ran before this step
# no longer holds for them.
if {$removed_total || $added_total} {
  repair_timing_helper
  ocb_grt_update
  report_worst_slack -max
  report_worst_slack -min
  set windows [ocb_leaf_windows $clock_root]
  puts [format "OCB GRT: after the repair, latest %.1f ps, earliest %.1f ps" \
    [ocb_latest $windows] [ocb_earliest $windows]]
}
check_placement -verbose
