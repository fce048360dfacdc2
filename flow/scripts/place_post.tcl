# synchronizer pairs
# Legalization parts a pair by several sites, and neighbouring first stages
# can leave no room beside each other. Each pair is put side by side in the
# free span of a row nearest to where the two stood, both are made FIRM so that
# no later legalization moves them, and the cells that they displace are
# legalized again. No flop is resized later, since every other scan flop master
# is barred, so a FIRM flop keeps its footprint.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ::ocb_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::ocb_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# obstacles by row
set ::ocb_taken {}
proc ocb_take {x0 y0 x1 y1} {
  dict for {y spans} $::ocb_rows {
    if {$y < $y1 && $y0 < $y + $::ocb_row_height} {
      dict lappend ::ocb_taken $y [list $x0 $x1]
    }
  }
}
set ::ocb_row_height $row_height
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    ocb_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    ocb_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# the orientation of a free span from x0 to x1 in the row at y, or {}
proc ocb_free {x0 x1 y} {
  if {![dict exists $::ocb_rows $y]} {
    return {}
  }
  set orient {}
  foreach span [dict get $::ocb_rows $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set orient [lindex $span 2]
    }
  }
  if {$orient eq "" || ![dict exists $::ocb_taken $y]} {
    return $orient
  }
  foreach span [dict get $::ocb_taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return {}
    }
  }
  return $orient
}

set pairs {}
foreach first [$block getInsts] {
  if {![string match *stage1_q* [$first getName]] || [$first findITerm QN] eq "NULL"} {
    continue
  }
  set second {}
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2_n_q* [[$iterm getInst] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 2 "[$first getName] drives no second stage"
  }
  lappend pairs $first $second
}

# Candidates are tried by distance from the pair's present position, in
# steps of one site and one row, up to 20 um along the row and 10 rows away.
set core [$block getCoreArea]
set moved_most 0.0
foreach {first second} $pairs {
  set first_width [[$first getMaster] getWidth]
  set width [expr {$first_width + [[$second getMaster] getWidth]}]
  set box [$first getBBox]
  set start_x [expr {[$box xMin] - ([$box xMin] - [$core xMin]) % $site_width}]
  set start_y [$box yMin]
  set place {}
  for {set step 0} {$step <= 370 && $place eq ""} {incr step} {
    foreach {dx dy} [list $step 0 -$step 0] {
      for {set rows 0} {$rows <= 10 && $place eq ""} {incr rows} {
        foreach y [list [expr {$start_y + $rows * $row_height}] [expr {$start_y - $rows * $row_height}]] {
          set x [expr {$start_x + $dx * $site_width}]
          if {$place eq ""} {
            set orient [ocb_free $x [expr {$x + $width}] $y]
            if {$orient ne ""} {
              set place [list $x $y $orient]
            }
          }
        }
      }
    }
  }
  if {$place eq ""} {
    utl::error FLW 3 "no free span near [$first getName] for its synchronizer pair"
  }
  lassign $place x y orient
  $first setOrient $orient
  $first setLocation $x $y
  $second setOrient $orient
  $second setLocation [expr {$x + $first_width}] $y
  $first setPlacementStatus FIRM
  $second setPlacementStatus FIRM
  dict lappend ::ocb_taken $y [list $x [expr {$x + $width}]]
  set moved_most [expr {max($moved_most, [ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]])}]
}
detailed_placement
if {[catch {check_placement -verbose} message] || ($message ne "" && $message != 0)} {
  utl::error FLW 4 "placement after the synchronizer pairs: $message"
}
puts [format "synchronizer pairs placed together: %d, first stages moved at most %.2f um" [expr {[llength $pairs] / 2}] $moved_most]

# supplies
# Port buffers, repair buffers and the scan buffers join the supplies here,
# because placement adds them after the power grid.
global_connect
