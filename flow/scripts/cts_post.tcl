# After the clock tree.
#
# 0a. Flip-flops that the tree builder left on a net above the leaves get a
#    leaf buffer of their own.
# 0. Leaf nets that spread far are split, and leaf buffers moved to their
#    flip-flops.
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

# 0a. Flip-flops on nets above the leaves get a leaf buffer of their own.
# The global router keeps a clock net on the clock's layers, M4 to M7, only
# if no register pin hangs on it; a net with one is routed as a leaf, from M2
# up. In run r26 the tree builder left one flip-flop of lclk3
# (gen_link[3].u_ingress.data_wdata[93]) on clknet_2_3_0_lclk3, which feeds
# twelve leaf buffers 40 to 50 um from its driver. That net was routed on M2
# and M3 for the most part, and at sign-off the flip-flop's clock slewed
# 93.1 ps at TT (at most 60), and the twelve leaf buffers' inputs 99 to
# 110 ps. Each such flip-flop now hangs on a buffer of the tree's type beside
# it, on the net it was on, which makes it a leaf at the same level as its
# neighbours' leaf buffers. The step runs first, so that the steps below see
# only leaf nets with flip-flops.
proc ocb_is_flop {inst} {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}
set own_leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[ocb_is_flop $sink]} {
      lappend flops $iterm
    } elseif {[regexp {^(BUFx|ICGx)} [[$sink getMaster] getName]]} {
      incr branches
    }
  }
  if {[llength $flops] && $branches} {
    lappend own_leaf_nets [list $net $flops]
  }
}
set own_leaves 0
foreach entry $own_leaf_nets {
  lassign $entry net flops
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_own_leaf_$own_leaves"]
  set leaf [odb::dbNet_create $block "clknet_own_leaf_$own_leaves"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $leaf
  }
  set box [[[lindex $flops 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "OCB: %d flip-flops on %s, above its leaves, moved to %s behind %s" \
    [llength $flops] [$net getName] [$leaf getName] [$buffer getName]]
  incr own_leaves
}
puts "OCB: $own_leaves nets above the leaves had flip-flops, each now behind a leaf buffer of its own"

# 0. Leaf nets split by location, and their buffers at their flip-flops.
# The tree builder leaves a leaf buffer at a branch point of its tree, and
# below a clock gate it ends the tree at up to 15 flip-flops a branch,
# however far apart they stand. The leaf nets are routed on the signal
# layers, from M2 up (the clock's layers, M4 to M7, hold for the nets above
# the leaves only), and in run r18 these nets gave every clock slew over the
# limit at sign-off: 114.0 ps at TT on clknet_2_0__leaf_u_merge.out_clk_clone_4,
# driven from 24 um away, and up to 108 ps on leaf nets of the line buffers
# whose 6 to 10 flip-flops spread over up to 26 x 37 um. Here the flip-flops
# of a leaf buffer are split by recursive halving along the longer side until
# each group spans at most OCB_LEAF_SPREAD um (width plus height). The first
# group keeps the buffer, each other group gets a copy of it on the same
# input net, and each buffer stands at the centre of its group if that is
# more than OCB_LEAF_MOVE um away. A dummy load that the tree builder hung
# on the net moves with the buffer. The level count stays as it was.
proc ocb_split_spread {iterms limit} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= [ord::microns_to_dbu $limit]} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list $iterm [expr {$width >= $height ? $x : $y}]]
  }
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ocb_split_spread [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [ocb_split_spread [lrange $sorted $half end] $limit]]
}

proc ocb_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Moves a cell's centre to a point, and the cells in $followers by the same
# step. Returns the distance moved in um.
proc ocb_move_to {inst point followers} {
  lassign $point x y
  set box [$inst getBBox]
  set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
  foreach cell [concat [list $inst] $followers] {
    lassign [$cell getLocation] cx cy
    $cell setLocation [expr {$cx + $dx}] [expr {$cy + $dy}]
    $cell setPlacementStatus PLACED
  }
  return [ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  set dummies {}
  set others 0
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[regexp {^S?DFF|^SDF} [[$sink getMaster] getName]]} {
      lappend flops $iterm
    } elseif {[string match clkload* [$sink getName]]} {
      lappend dummies $sink
    } else {
      incr others
    }
  }
  if {[llength $flops] && !$others} {
    lappend leaf_buffers [list $inst $flops $dummies]
  }
}
set leaf_moves 0
set leaf_copies 0
set leaf_split 0
set leaf_farthest 0.0
foreach entry $leaf_buffers {
  lassign $entry inst flops dummies
  set groups [ocb_split_spread $flops $::env(OCB_LEAF_SPREAD)]
  set input [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {[llength $groups] > 1} {
    incr leaf_split
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $inst
      set followers $dummies
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
      set net [odb::dbNet_create $block "[$out getName]_split_$index"]
      $net setSigType CLOCK
      [$driver findITerm A] connect $input
      [$driver findITerm Y] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $driver setLocation {*}[$inst getLocation]
      set followers {}
      incr leaf_copies
    }
    set centre [ocb_centre $group]
    set box [$driver getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $centre 0]) \
      + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $centre 1])}]]
    if {$index > 0 || $distance > $::env(OCB_LEAF_MOVE)} {
      ocb_move_to $driver $centre $followers
      if {$index == 0} {
        incr leaf_moves
        set leaf_farthest [expr {max($leaf_farthest, $distance)}]
      }
    }
    incr index
  }
}
puts [format "OCB: %d leaf nets, %d split by %d more buffers, %d buffers moved to their flip-flops, the farthest by %.1f um" \
  [llength $leaf_buffers] $leaf_split $leaf_copies $leaf_moves $leaf_farthest]

# 0b. Synchronizer pairs on one leaf net.
# The net between the two stages of a synchronizer is kept free of repairs,
# so its hold slack rests on the two clock pins arriving together. A second
# stage that the tree or the split above put on another leaf net than its
# first stage is moved to the first stage's net, one site away.
set pairs_moved 0
foreach first [$block getInsts] {
  if {![string match *stage1_q* [$first getName]] || [$first findITerm QN] eq "NULL"} {
    continue
  }
  set clock [[$first findITerm CLK] getNet]
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    set second [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2_n_q* [$second getName]]
        && [[$second findITerm CLK] getNet] ne $clock} {
      set pin [$second findITerm CLK]
      $pin disconnect
      $pin connect $clock
      incr pairs_moved
    }
  }
}
puts "OCB: $pairs_moved second stages of synchronizers moved to their first stage's leaf net"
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

# 2. The branches of clk_core balanced on global-route parasitics.
# The tree builder balances the branches of the clock gates and the ungated
# one by its own estimate, with delay buffers (delaybuf_*), in steps of a
# whole buffer. Until run r25 this step then delayed early leaf nets on
# placement parasitics, with the clock wires taken as M5. Against the
# sign-off's extraction those arrivals erred by -32 to +39 ps a flip-flop
# (run r23), and the latest flip-flops at sign-off, 351.2 ps against at
# most 350, were ones that the estimate had put 20 to 40 ps early: behind
# delay buffers of the tree builder and of this step. Global-route
# parasitics of the same database erred by -44.6 to -23.3 ps (a standard
# deviation of 2.6 ps) and ranked the latest flip-flops as the sign-off did.
# So the tree is routed globally here and balanced on those parasitics:
#   late:  while every leaf net within OCB_LATE_LEAF_WINDOW of the latest
#          arrival has a delay buffer above it, the nearest such buffer of
#          each is taken out, for at most OCB_LATE_LEAF_ROUNDS rounds;
#   early: on placement parasitics (below), a leaf net whose earliest
#          flip-flop is more than OCB_EARLY_LEAF_WINDOW ahead of the latest
#          arrival gets one more buffer of the tree's type in front of its
#          flip-flops, if its latest one then stays within the latest
#          arrival, for at most OCB_EARLY_LEAF_ROUNDS rounds.
# Times are late arrivals in ps at SS with the 5% late derate, and the step
# is what one BUFx12 adds there. The flow's global route redoes the routing
# from the written database.
# The leaf nets below a root: nets that drive flip-flops, through buffers
# and clock gates.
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

# leaf nets of the root with their earliest and latest flip-flop arrivals
proc ocb_leaf_windows {root} {
  set windows {}
  foreach net [ocb_leaf_nets $root] {
    set arrivals [lmap pin [ocb_clock_pins $net] {get_property $pin arrival_max_rise}]
    lappend windows [list $net [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $windows
}

# The nearest delay buffer above a net, or NULL if none is up to the root.
proc ocb_delay_buffer_above {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[regexp {^(delaybuf_|clkbuf_delay_)} [$driver getName]]} {
      return $driver
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
}

# A buffer taken out: its loads move to its input net.
proc ocb_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

proc ocb_latest {windows} {
  return [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 2}]]
}

proc ocb_earliest {windows} {
  return [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]]
}

set clock_root [[$block findBTerm $::env(OCB_EARLY_LEAF_CLOCK)] getNet]
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set windows [ocb_leaf_windows $clock_root]
puts [format "OCB: global-route parasitics, latest flip-flop arrival %.1f ps, earliest %.1f ps" \
  [ocb_latest $windows] [ocb_earliest $windows]]

set removed_total 0
for {set round 0} {$round < $::env(OCB_LATE_LEAF_ROUNDS)} {incr round} {
  set latest [ocb_latest $windows]
  set removals {}
  set pinned {}
  foreach window $windows {
    lassign $window net earliest last
    if {$last < $latest - $::env(OCB_LATE_LEAF_WINDOW)} {
      continue
    }
    set buffer [ocb_delay_buffer_above $net]
    if {$buffer eq "NULL"} {
      lappend pinned [$net getName]
    } else {
      dict set removals [$buffer getName] $buffer
    }
  }
  if {[llength $pinned]} {
    puts [format "OCB: late round %d, latest %.1f ps, %d leaf nets within %s ps have no delay buffer above them, first %s" \
      $round $latest [llength $pinned] $::env(OCB_LATE_LEAF_WINDOW) [lindex $pinned 0]]
    break
  }
  global_route -start_incremental
  dict for {name buffer} $removals {
    ocb_remove_buffer $buffer
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set windows [ocb_leaf_windows $clock_root]
  incr removed_total [dict size $removals]
  puts [format "OCB: late round %d, latest %.1f ps before, %d delay buffers taken out (%s), latest %.1f ps after" \
    $round $latest [dict size $removals] [join [dict keys $removals] " "] [ocb_latest $windows]]
}

# The early leaves are delayed on placement parasitics, as until run r25. On
# global-route parasitics, with the buffers' nets routed incrementally, the
# step ran away in trial t7: 1,063 of 1,166 leaf nets delayed in its first
# round and the latest arrival up from 366.9 to 424.9 ps, 4,996 buffers in
# four rounds.
set delay_count 0
for {set round 0} {$round < $::env(OCB_EARLY_LEAF_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set windows [ocb_leaf_windows $clock_root]
  set latest [ocb_latest $windows]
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
    set iterms [lmap pin [ocb_clock_pins $net] {sta::sta_to_db_pin $pin}]
    lassign [ocb_centre $iterms] x y
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [ocb_clock_pins $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_delay_$delay_count -net_name clknet_delay_$delay_count
    # insert_buffer appends a number to the names given, so the new net is
    # found from a flip-flop's clock pin.
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr delay_count
    incr raised
  }
  puts [format "OCB: early round %d on placement parasitics, latest flip-flop arrival %.1f ps, %d leaf nets delayed" \
    $round $latest $raised]
  if {!$raised} {
    break
  }
}
puts [format "OCB: clk_core balanced: %d delay buffers taken out on global-route parasitics, %d added on placement parasitics" \
  $removed_total $delay_count]

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(OCB_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
