# Procedures on the clock tree of the database for trial t10
# (runs/t10/grt_post.tcl). The first seven are copies of those in
# flow/scripts/cts_post.tcl.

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

proc ocb_leaf_windows {root} {
  set windows {}
  foreach net [ocb_leaf_nets $root] {
    set arrivals [lmap pin [ocb_clock_pins $net] {get_property $pin arrival_max_rise}]
    lappend windows [list $net [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $windows
}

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

# The instance that drives a net, or NULL if a port or nothing does.
proc ocb_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nearest repeater above a net, or NULL if none is up to the root: a
# delay buffer, or a buffer that is the only load of its input net (dummy
# loads of the tree builder aside), whose input net another buffer drives.
# Below a clock gate the buffer stays: the gate, an ICGx3, drove the
# buffer's loads itself 11 ps later than through it (trial t10).
proc ocb_repeater_above {net} {
  while {1} {
    set driver [ocb_net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICGx* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![string match BUFx* $master]} {
      return NULL
    }
    set input [[$driver findITerm A] getNet]
    if {[regexp {^(delaybuf_|clkbuf_delay_|clkbuf_grt_delay_)} [$driver getName]]} {
      return $driver
    }
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    set upstream [ocb_net_driver $input]
    if {$loads == 1 && $upstream ne "NULL" && [string match BUFx* [[$upstream getMaster] getName]]} {
      return $driver
    }
    set net $input
  }
}
