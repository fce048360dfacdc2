set block [ord::get_db_block]

# synchronizer pairs
# Each second stage is put beside its first stage, so that legalization keeps
# them together, and follows it on the scan chain.
set sync_pairs {}
foreach inst [$block getInsts] {
  if {![string match *stage1_q* [$inst getName]] || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$load getName] ne [$inst getName] && [[$iterm getMTerm] getName] eq "D"
        && [string match *stage2_n_q* [$load getName]]} {
      lappend second $load
    }
  }
  if {[llength $second] != 1} {
    utl::error FLW 1 "[$inst getName] drives [llength $second] second stages"
  }
  set box [$inst getBBox]
  $second setLocation [$box xMax] [$box yMin]
  dict set sync_pairs [$inst getName] $second
}
puts "synchronizer pairs: [dict size $sync_pairs]"

# domains
# Chain N of the first four takes the scan flops of lclkN, and chains 4 to 15
# share those of clk_core, as the SDC times them.
set domains {lclk0 {0} lclk1 {1} lclk2 {2} lclk3 {3} clk_core {4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_flops {}
dict for {clock chains} $domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set scan_flops $clock $flops
}

# A tied output loses its tie cell, and the port buffer between the two if
# placement has added one.
proc remove_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match TIE* $master] && !([string match BUF* $master] && [$iterm getIoType] eq "OUTPUT")} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master] && [$iterm getIoType] eq "OUTPUT"} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_tie $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each domain is cut into vertical stripes of equal count, one for each chain.
# In a stripe, the flops of one clock net (a clock gate's output, or the
# domain's ungated clock) are taken together, nearest group first, and a
# chain runs through a group in bands of 5 um, alternately east and west.
# Neighbours on a chain then share a branch of the tree, and their scan paths
# need no hold buffers for the skew between branches.
proc order_chains {flops count} {
  set band [ord::microns_to_dbu 5.0]
  set located {}
  foreach inst $flops {
    lappend located [list {*}[centre $inst] $inst]
  }
  set located [lsort -integer -index 0 $located]
  set chains {}
  set total [llength $located]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set rows {}
    foreach entry $stripe {
      lassign $entry x y inst
      dict lappend rows [[[$inst findITerm CLK] getNet] getName] [expr {$y / $band}]
    }
    set rank {}
    dict for {group values} $rows {
      dict set rank $group [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    set banded {}
    foreach entry $stripe {
      lassign $entry x y inst
      set row [expr {$y / $band}]
      set group [[[$inst findITerm CLK] getNet] getName]
      lappend banded [list [dict get $rank $group] $group $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set banded [lsort -integer -index 3 $banded]
    set banded [lsort -integer -index 2 $banded]
    set banded [lsort -index 1 $banded]
    set banded [lsort -real -index 0 $banded]
    # A group is run south to north or north to south, whichever of its
    # two ends lies nearer to where the chain left the group before it, so
    # that the chain does not cross a group's height to start the next one.
    set ordered {}
    set exit {}
    set group_entries {}
    lappend banded [list {} {} {} {} {}]
    foreach entry $banded {
      if {[llength $group_entries] && [lindex $entry 1] ne [lindex $group_entries 0 1]} {
        set members {}
        foreach member $group_entries {
          lappend members [lindex $member 4]
        }
        if {[llength $exit]} {
          set first [centre [lindex $members 0]]
          set last [centre [lindex $members end]]
          set to_first [expr {abs([lindex $first 0] - [lindex $exit 0]) + abs([lindex $first 1] - [lindex $exit 1])}]
          set to_last [expr {abs([lindex $last 0] - [lindex $exit 0]) + abs([lindex $last 1] - [lindex $exit 1])}]
          if {$to_last < $to_first} {
            set members [lreverse $members]
          }
        }
        lappend ordered {*}$members
        set exit [centre [lindex $members end]]
        set group_entries {}
      }
      lappend group_entries $entry
    }
    lappend chains $ordered
  }
  return $chains
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# A buffer beside each scan port keeps the port off the flops, as on every
# other port.
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inside [ord::microns_to_dbu 1.0]
  set x [expr {max([$core xMin], min([$core xMax] - $inside, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $inside, [$box yMin]))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitching
set lengths {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock chains} $domains {
  foreach chain $chains flops [order_chains [dict get $scan_flops $clock] [llength $chains]] {
    # Each second stage follows its own first stage, so no chain ends on a first
    # stage, whose output may be metastable when shifting stops.
    set paired {}
    foreach inst $flops {
      if {[string match *stage2_n_q* [$inst getName]]} {
        continue
      }
      lappend paired $inst
      if {[dict exists $sync_pairs [$inst getName]]} {
        lappend paired [dict get $sync_pairs [$inst getName]]
      }
    }
    set flops $paired

    set scan_in "scan_in\[$chain\]"
    set input [port_buffer $scan_in scan_in_buffer_$chain]
    set port_net [[$block findBTerm $scan_in] getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $port_net
    }
    [$input findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_chain_$chain]
    [$input findITerm Y] connect $previous
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [net_of $inst QN]
    }

    # The RTL ties scan_out low, so the port leaves its tie cell for the chain.
    set scan_out "scan_out\[$chain\]"
    set bterm [$block findBTerm $scan_out]
    set tied [$bterm getNet]
    $bterm disconnect
    remove_tie $tied
    set port_net [odb::dbNet_create $block $scan_out]
    $bterm connect $port_net
    set output [port_buffer $scan_out scan_out_buffer_$chain]
    [$output findITerm A] connect $previous
    [$output findITerm Y] connect $port_net
    lappend lengths [llength $flops]
    puts $file "chain $chain $clock [llength $flops]"
    foreach inst $flops {
      puts $file "  [$inst getName]"
    }
  }
}
close $file
puts "scan chains: $lengths flops"

# The first stage's output then has only its second stage's data and scan
# inputs, and no repair may buffer it.
dict for {name second} $sync_pairs {
  [[[$block findInst $name] findITerm QN] getNet] setDoNotTouch 1
}
