# After the global route and its repairs (POST_GLOBAL_ROUTE_TCL).
#
# Data nets whose slew on global-route parasitics stays above the repair's
# target get their loads split by location, each group behind a buffer of
# its own at its centre.
#
# Cause. repair_design finds a slew miss on global-route parasitics, but
# buffers the net on its own Steiner estimate of the wire. On the gather
# select nets, a BUFx10 driving 40 loads over about 50 um, that estimate is
# far below the global route's: in run r27 place6433/A read 130 ps on
# placement parasitics, 296.9 ps at SS on global-route parasitics after the
# repair at a 30% slew margin (target 224 ps), and 349 ps at TT and 358.8 ps
# at FF at sign-off (limit 320). The repair sized the driver and left the
# net as it was; runs r25 and r27 failed the slew limit on these nets.
#
# Every signal net driven by a cell's output whose worst load slew is above
# OCB_SPLIT_SLEW_LIMIT less SLEW_MARGIN percent is split: its loads are
# halved along the longer side of their bounding box until each group has
# at most OCB_SPLIT_LOADS loads and spans at most OCB_SPLIT_SPREAD um
# (width plus height). Nets with a port on them are left to the port
# budgets. The round is repeated on the nets still above the target, up to
# OCB_SPLIT_ROUNDS times. The log lists each net split, its slew before and
# after, and the worst setup slack before and after.

set ::ocb_split_limit $::env(OCB_SPLIT_SLEW_LIMIT)
set ::ocb_split_target [expr {$::ocb_split_limit * (100.0 - $::env(SLEW_MARGIN)) / 100.0}]

proc ocb_split_halves {iterms max_loads spread} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $max_loads
      && $width + $height <= [ord::microns_to_dbu $spread])} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list $iterm [expr {$width >= $height ? $x : $y}]]
  }
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ocb_split_halves [lrange $sorted 0 [expr {$half - 1}]] $max_loads $spread] \
    [ocb_split_halves [lrange $sorted $half end] $max_loads $spread]]
}

proc ocb_split_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# worst load slew of a net in ps, over the loaded corners
proc ocb_split_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [ocb_split_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# signal nets driven by one cell output, with no port, over the target:
# a list of {net worst}
proc ocb_split_candidates {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$drivers != 1 || $loads < 2} {
      continue
    }
    set worst [ocb_split_worst $net]
    if {$worst > $::ocb_split_target} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

set block [ord::get_db_block]
set cell $::env(OCB_SPLIT_BUFFER)
set max_loads $::env(OCB_SPLIT_LOADS)
set spread $::env(OCB_SPLIT_SPREAD)
set buffers 0
estimate_parasitics -global_routing
set wns_before [sta::worst_slack -max]
puts [format "OCB: split target %.1f ps (limit %.1f ps, slew margin %s%%), worst setup slack %.1f ps" \
  $::ocb_split_target $::ocb_split_limit $::env(SLEW_MARGIN) $wns_before]
for {set round 1} {$round <= $::env(OCB_SPLIT_ROUNDS)} {incr round} {
  set candidates [ocb_split_candidates $block]
  puts "OCB: split round $round, [llength $candidates] nets over the target"
  foreach entry $candidates {
    lassign $entry net worst
    puts [format "OCB:   %s %.1f ps" [$net getName] $worst]
  }
  if {[llength $candidates] == 0} {
    break
  }
  global_route -start_incremental
  set split_nets {}
  foreach entry $candidates {
    lassign $entry net worst
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set groups [ocb_split_halves $loads $max_loads $spread]
    if {[llength $groups] < 2} {
      # A net of few loads close together is not split again: a buffer
      # would only add a stage.
      puts [format "OCB:   %s %d loads %.1f ps, one group, not split" [$net getName] [llength $loads] $worst]
      continue
    }
    foreach group $groups {
      set total_x 0
      set total_y 0
      set pins {}
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr total_x $x
        incr total_y $y
        lappend pins [ocb_split_pin $iterm]
      }
      set x [expr {$total_x / [llength $group]}]
      set y [expr {$total_y / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name split_buffer_$buffers -net_name split_net_$buffers
      incr buffers
    }
    lappend split_nets [list $net $worst [llength $loads] [llength $groups]]
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_split.rpt
  estimate_parasitics -global_routing
  foreach entry $split_nets {
    lassign $entry net worst loads groups
    set after 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
        set slew [get_property [ocb_split_pin $iterm] slew_max]
        set out [ocb_split_worst [[$buffer findITerm Y] getNet]]
        set after [expr {max($after, $slew, $out)}]
      }
    }
    puts [format "OCB:   %s %d loads in %d groups, worst load slew %.1f ps before, %.1f ps after" \
      [$net getName] $loads $groups $worst $after]
  }
}
set left [ocb_split_candidates $block]
set wns_after [sta::worst_slack -max]
puts [format "OCB: %d split buffers; %d nets left over the target; worst setup slack %.1f ps before, %.1f ps after" \
  $buffers [llength $left] $wns_before $wns_after]
foreach entry $left {
  lassign $entry net worst
  puts [format "OCB:   left %s %.1f ps" [$net getName] $worst]
}
# The flow wrote the guides before this step; the detailed router reads them
# from the database, and the file is written again to match.
write_guides $::env(RESULTS_DIR)/route.guide
