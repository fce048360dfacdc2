# After the clock tree.
#
# 1. The register files' clock pins, taken off in cts_pre.tcl, are hung on the
#    register tree of their clock. Each gets a buffer of its own beside the
#    nearest leaf buffer, fed from the same net, or from the net some levels
#    further up to clock it early (OCB_MACRO_CLOCK_LEVELS, by pin). A register
#    file's pin on a leaf or trunk net itself slowed whole branches by up to
#    100 ps.
# 2. The port budgets count from the mean clock arrival, which only exists once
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

  # own buffer beside the peer
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
  set net [odb::dbNet_create $block "clknet_regfile_$index"]
  $net setSigType CLOCK
  lassign [$peer getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "OCB: %s/%s on %s through %s, fed from %s beside %s, %.1f um from the nearest leaf" \
    $inst_name $pin [$net getName] [$buffer getName] [$tap getName] [$peer getName] \
    [expr {$best_distance / 1000.0}]]
  incr index
}
global_connect

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(OCB_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
