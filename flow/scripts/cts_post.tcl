# After the clock tree.
#
# 0. Leaf buffers that stand far from their flip-flops are moved to them.
# 1. The register files' clock pins, taken off in cts_pre.tcl, are hung on the
#    register tree of their clock. Each gets a buffer of its own at its pin,
#    fed from the input net of the nearest leaf buffer, or from the net some
#    levels further up to clock it early (OCB_MACRO_CLOCK_LEVELS, by pin). A
#    register file's pin on a leaf or trunk net itself slowed whole branches
#    by up to 100 ps.
# 2. Leaf nets that arrive early are delayed by one buffer.
# 3. The port budgets count from the mean clock arrival, which only exists once
#    the tree is built, so the SDC is read again before the timing repair.

# The leaf buffers of the tree below a net: buffers that drive flip-flops.
# Clock gates are not entered, since the register files' clocks are not gated.
proc ocb_tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        foreach sink [$out getITerms] {
          if {[$sink getIoType] eq "INPUT" && [regexp {^S?DFF|^SDF} [[[$sink getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
        lappend next $out
      }
    }
    set nets $next
  }
  return $leaves
}

# The buffer that drives a net, or NULL at the root.
proc ocb_driver_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return NULL
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# 0. Leaf buffers to their flip-flops.
# The tree builder leaves a leaf buffer at a branch point of its tree, which
# in run r18 stood up to 24 um from the flip-flops that it drives: the leaf
# net with the worst clock slew at sign-off (114.0 ps at TT,
# clknet_2_0__leaf_u_merge.out_clk_clone_4) ran from a buffer at x = 101 um
# to 14 flip-flops at x = 78 to 81 um, in about 100 um of wire. A buffer that
# drives flip-flops alone, more than OCB_LEAF_MOVE um from their centre, is
# moved there, so that the long wire carries one load, the buffer's input.
set leaf_moves 0
set leaf_farthest 0.0
foreach inst [$block getInsts] {
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
    continue
  }
  set x 0
  set y 0
  set flops 0
  set others 0
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr flops
    } else {
      incr others
    }
  }
  if {!$flops || $others} {
    continue
  }
  set x [expr {$x / $flops}]
  set y [expr {$y / $flops}]
  set box [$inst getBBox]
  set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  if {$distance <= $::env(OCB_LEAF_MOVE)} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr leaf_moves
  set leaf_farthest [expr {max($leaf_farthest, $distance)}]
}
puts [format "OCB: %d leaf buffers moved to their flip-flops, the farthest by %.1f um" $leaf_moves $leaf_farthest]
set leaves_of {}
set index 0
foreach entry $::ocb_macro_clock_pins {
  lassign $entry inst_name pin net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock net $net_name of $inst_name/$pin is gone after the tree"
  }
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [ocb_tree_leaves $root]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves_of $net_name] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer below $net_name for $inst_name/$pin"
  }

  # tap
  set peer $best
  for {set level 0} {$level < [dict get $::env(OCB_MACRO_CLOCK_LEVELS) $pin]} {incr level} {
    set driver [ocb_driver_buffer [[$peer findITerm A] getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set peer $driver
  }
  set tap [[$peer findITerm A] getNet]

  # own buffer at the pin
  # Placed beside its leaf, the buffer drove up to 69 um of wire to the pin,
  # and read clocks slewed up to 128 ps at SS. Just outside the macro's edge
  # at the pin, with the long wire on its input, they slew at most 42 ps.
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
  set net [odb::dbNet_create $block "clknet_regfile_$index"]
  $net setSigType CLOCK
  set macro [[$block findInst $inst_name] getBBox]
  set gap [ord::microns_to_dbu 1.5]
  if {$px < ([$macro xMin] + [$macro xMax]) / 2} {
    set bx [expr {[$macro xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set bx [expr {[$macro xMax] + $gap}]
  }
  set by [expr {$py - [$buffer_master getHeight] / 2}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "OCB: %s/%s on %s through %s, fed from %s above %s, %.1f um from the nearest leaf" \
    $inst_name $pin [$net getName] [$buffer getName] [$tap getName] [$peer getName] \
    [expr {$best_distance / 1000.0}]]
  incr index
}
global_connect

# early leaves
# The tree builder balances the branches of the clock gates and the ungated
# one by the mean arrival of their flip-flops, in steps of a whole buffer,
# and the flip-flops spread over 70 ps at SS. A leaf net whose earliest
# flip-flop is more than OCB_EARLY_LEAF_WINDOW ahead of the latest arrival
# gets one more buffer of the tree's type in front of its flip-flops, if its
# latest one then stays within the latest arrival. That took the spread to
# 38 ps with 318 buffers and left the latest arrival as it was (placement of
# commit 799f562, SS, placement parasitics, which these arrivals also use).
proc ocb_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUFx|ICGx)} $master]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } elseif {[regexp {^S?DFF|^SDF} $master]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc ocb_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set clock_root [[$block findBTerm $::env(OCB_EARLY_LEAF_CLOCK)] getNet]
set delay_count 0
for {set round 0} {$round < $::env(OCB_EARLY_LEAF_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set windows {}
  set latest 0
  foreach net [ocb_leaf_nets $clock_root] {
    set arrivals [lmap pin [ocb_clock_pins $net] {get_property $pin arrival_max_rise}]
    set window [list $net [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    lappend windows $window
    set latest [expr {max($latest, [lindex $window 2])}]
  }
  set floor [expr {$latest - $::env(OCB_EARLY_LEAF_WINDOW)}]
  set raised 0
  foreach window $windows {
    lassign $window net earliest last
    if {$earliest >= $floor || $last + $::env(OCB_EARLY_LEAF_STEP) > $latest} {
      continue
    }
    # The buffer stands at the centre of its flip-flops, so that the leaf net
    # stays short and the longer wire, to the buffer's input, has one load.
    # Beside its driver, as until run r18, it drove up to 25 um of wire to
    # six flip-flops, which slewed 111 ps at TT at sign-off
    # (clknet_delay_3428479).
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr loads
      }
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [ocb_clock_pins $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_delay_$delay_count -net_name clknet_delay_$delay_count
    incr delay_count
    incr raised
  }
  puts [format "OCB: round %d, latest flip-flop arrival %.1f ps, %d leaf nets delayed" $round $latest $raised]
  if {!$raised} {
    break
  }
}
foreach net [$block getNets] {
  if {[string match clknet_delay_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(OCB_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
