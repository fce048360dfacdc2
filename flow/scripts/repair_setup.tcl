# Setup is repaired once before legalization, on wires estimated from the
# placement, so that the tree and the later repair start from a met design.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp

# test_mode tree
# test_mode is held low by case analysis, so the repairs leave its net alone:
# in run r12 the port drove the reset bypasses of the four links unbuffered
# (348 ps of slew against 320), and in run r13 one repair buffer drove them
# all across the die (331 ps). The net is built here as a chain from the west
# pin, one buffer for each link's bypass, placed among its loads.
set block [ord::get_db_block]
set port_net [[$block findBTerm test_mode] getNet]
set slice_width [expr {[[$block getCoreArea] dx] / 4.0}]
set core_left [[$block getCoreArea] xMin]

# Earlier repair buffers on the net are taken out first. Synthesis can also
# share one inverter of test_mode among the four links' bypasses, which the
# repairs leave alone as well: in run r31 one INVx1 drove them across the die
# (479.8 ps at global route). Its loads are taken as inverted loads, and each
# slice gets an inverter of its own behind its buffer.
proc ocb_net_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      lappend loads {*}[ocb_net_loads $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set test_loads [dict create]
set inverted_loads [dict create]
foreach entry [ocb_net_loads $port_net 0] {
  lassign $entry iterm inverted
  set box [[$iterm getInst] getBBox]
  set slice [expr {min(3, int(([$box xMin] - $core_left) / $slice_width))}]
  if {$inverted} {
    dict lappend inverted_loads $slice $iterm
  } else {
    dict lappend test_loads $slice $iterm
  }
}

set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
dict for {slice loads} $inverted_loads {
  set inverter [odb::dbInst_create $block $inverter_master "test_mode_inverter_$slice"]
  set net [odb::dbNet_create $block "test_mode_inverted_$slice"]
  [$inverter findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $net
  }
  $inverter setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inverter setPlacementStatus PLACED
  dict lappend test_loads $slice [$inverter findITerm A]
  puts "OCB: test_mode_inverter_$slice drives [llength $loads] pins"
}

set buffer_master [[ord::get_db] findMaster $::env(OCB_TEST_MODE_BUFFER)]
set feed $port_net
foreach slice [lsort -integer [dict keys $test_loads]] {
  set loads [dict get $test_loads $slice]
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "test_mode_buffer_$slice"]
  set net [odb::dbNet_create $block "test_mode_$slice"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  puts "OCB: test_mode_buffer_$slice drives [llength $loads] pins"
  set feed $net
}

# scan-enable leaves
# Run r23's sign-off read 327.7 ps of slew at SS (at most 320) on 21 scan
# enables: a BUFx10 of the placement's repair drove one leaf net of 81 SE
# pins over 16.7 x 7.4 um, which the later repair, on estimated wires with a
# 20% margin, left alone, and which a stronger cell of the same footprint
# could not bring under the limit on the extracted wires (325 ps). A net that
# drives scan enables only, more than OCB_SE_GROUP of them, is cut by
# location into groups of at most that many, each driven by a copy of the
# net's buffer from the same input, placed at the centre of its group.
set se_group $::env(OCB_SE_GROUP)
set se_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend loads $iterm
    } else {
      set other 1
    }
  }
  if {$other || $driver eq "NULL" || [llength $loads] <= $se_group} {
    continue
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend se_nets [list $net $driver $loads]
}
set se_added 0
foreach entry $se_nets {
  lassign $entry net driver loads
  set located {}
  set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    lappend located [list $x $y $iterm]
  }
  # cut along the longer side of the loads' box
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set located [lsort -integer -index $index $located]
  set count [expr {([llength $located] + $se_group - 1) / $se_group}]
  set total [llength $located]
  set input [[$driver findITerm A] getNet]
  for {set group 1} {$group < $count} {incr group} {
    set members [lrange $located [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
    set name "[$driver getName]_se_$group"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach member $members {
      lassign $member mx my iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $mx
      incr y $my
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr se_added
  }
  puts "OCB: [$net getName] of [$driver getName] ([[$driver getMaster] getName]): $total scan enables in $count groups"
}
puts "OCB: [llength $se_nets] scan-enable nets over $se_group pins, $se_added buffers added"
