# procedures of the ECO stages on a routed database (eco_change.tcl,
# eco_repair.tcl)

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A name read from an escaped Verilog identifier keeps its brackets escaped
# in the database.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# function of a master without its drive strength and threshold voltage
proc eco_function {master_name} {
  regsub {(x[0-9p]+[a-z]*)?_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

proc eco_is_fill {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# mean of the pins that a cell connects, counting cells still to be placed
# at their targets
proc eco_pin_mean {inst targets} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} {
        continue
      }
      set name [$owner getName]
      if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] x y
        if {$x eq ""} {
          continue
        }
      } else {
        lassign [$other getAvgXY] ok x y
        if {!$ok} {
          lassign [$owner getLocation] x y
        }
      }
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set xs [expr {$xs + [$box xCenter]}]
      set ys [expr {$ys + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# runs of abutting fill cells, as {y x_min x_max names}
proc eco_fill_runs {block} {
  set row_fills {}
  foreach inst [$block getInsts] {
    if {![eco_is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_fills [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set runs {}
  dict for {y fills} $row_fills {
    set start ""
    set end ""
    set names {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x_min x_max name
      if {$start ne "" && $x_min == $end} {
        set end $x_max
        lappend names $name
        continue
      }
      if {$start ne ""} {
        lappend runs [list $y $start $end $names]
      }
      set start $x_min
      set end $x_max
      set names [list $name]
    }
    if {$start ne ""} {
      lappend runs [list $y $start $end $names]
    }
  }
  return $runs
}

# wires of clock nets on M1, M2 and the vias between them, by row
# A new cell is kept clear of them, so that the route of its pins never
# needs a clock wire moved.
proc eco_clock_boxes {block rows} {
  set boxes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set box [$shape getBox]
        dict for {y row} $rows {
          set top [expr {$y + [[$row getSite] getHeight]}]
          if {[$box yMax] > $y && [$box yMin] < $top} {
            dict lappend boxes $y [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  return $boxes
}

# placement of new cells
# Each cell takes the place of fill cells in the run nearest to the mean of
# the pins that it connects, and every other cell stays where it is. Fill
# cells that it covers are removed, and their names are returned with their
# masters. The gaps left at the ends of a run are filled again after routing.
proc eco_place {block names} {
  set targets {}
  foreach name $names {
    dict set targets $name {"" ""}
  }
  for {set round 0} {$round < 8} {incr round} {
    set next {}
    foreach name $names {
      set mean [eco_pin_mean [$block findInst $name] $targets]
      if {$mean eq {}} {
        set mean {"" ""}
      }
      dict set next $name $mean
    }
    set targets $next
  }

  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
  }
  set clock_boxes [eco_clock_boxes $block $rows]
  set removed {}
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign [dict get $targets $name] target_x target_y
    if {$target_x eq ""} {
      error "ECO: $name connects to no placed cell"
    }
    # runs in order of their distance from the target, each tried at its
    # sites from the nearest on
    set candidates {}
    foreach run [eco_fill_runs $block] {
      lassign $run y x_min x_max fills
      if {$x_max - $x_min < $width || ![dict exists $rows $y]} {
        continue
      }
      set dx [expr {max(0, max($x_min - $target_x, $target_x - $x_max))}]
      set dy [expr {abs($y + [$master getHeight] / 2.0 - $target_y)}]
      lappend candidates [list [expr {$dx + $dy}] $run]
    }
    set best ""
    set best_cost 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate bound run
      if {$best ne "" && $bound >= $best_cost} {
        break
      }
      lassign $run y x_min x_max fills
      set row [dict get $rows $y]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set first [expr {$origin + int(ceil(double($x_min - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($x_max - $width - $origin) / $site)) * $site}]
      set sites {}
      for {set x $first} {$x <= $last} {incr x $site} {
        lappend sites [list [expr {abs($x + $width / 2.0 - $target_x)}] $x]
      }
      set clock [expr {[dict exists $clock_boxes $y] ? [dict get $clock_boxes $y] : {}}]
      foreach entry [lsort -real -index 0 $sites] {
        set x [lindex $entry 1]
        set clear 1
        foreach box $clock {
          if {[lindex $box 1] > $x && [lindex $box 0] < $x + $width} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set cost [expr {[lindex $entry 0] + abs($y + [$master getHeight] / 2.0 - $target_y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $row $x $y $fills]
          set best_cost $cost
        }
        break
      }
    }
    if {$best eq ""} {
      error "ECO: no run of fill cells is wide enough for $name"
    }
    lassign $best row x y fills
    foreach fill $fills {
      set fill_inst [$block findInst $fill]
      set box [$fill_inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        dict set removed $fill [[$fill_inst getMaster] getName]
        odb::dbInst_destroy $fill_inst
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: cell %s placed at (%.3f, %.3f), %.2f um from the mean of its pins" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {round($best_cost)}]]]
  }
  dict for {fill master} $removed {
    puts "ECO: fill cell $fill ($master) removed"
  }
  return $removed
}
