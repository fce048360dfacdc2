source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route

# repair margins, in ps and percent
set setup_margin $::env(OCB_ECO_SETUP_MARGIN)
set hold_margin $::env(OCB_ECO_HOLD_MARGIN)
set slew_margin $::env(OCB_ECO_SLEW_MARGIN)
set cap_margin $::env(OCB_ECO_CAP_MARGIN)

set eco_times {}
proc eco_step {name args} {
  set start [clock milliseconds]
  set result [uplevel 1 $args]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::eco_times $name $seconds
  puts [format "ECO step %s: %.0f s" $name $seconds]
  return $result
}

# The kit has one set of extraction rules, so both corners read the same
# SPEF, as in the final report and at sign-off.
proc eco_read_spef {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {corner side} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  return [expr {1e12 * $slack}]
}

proc eco_report {when} {
  foreach corner [sta::scenes] {
    set setup [eco_slack $corner max]
    set hold [eco_slack $corner min]
    dict set ::eco_slacks $when $corner [list $setup $hold]
    puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $when $corner $setup $hold]
  }
  # sta::max_fanout_violation_count crashes in this build, so fanout is
  # only reported
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  dict set ::eco_limits $when [list $slews $caps]
  puts "ECO $when: $slews slew and $caps capacitance violations"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [expr {$slews + $caps}]
}

proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Two masters of one footprint: the same size, and every pin and every
# obstruction on a routing or cut layer with the same shapes. The kit's cells of one function
# and strength in its three threshold voltages are drawn alike, so a swap
# between them leaves every wire where it is.
proc eco_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The threshold-voltage implants are drawn as obstructions on layers of
  # their own, which no wire uses.
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc eco_same_footprint {name_a name_b} {
  if {$name_a eq $name_b} {
    return 1
  }
  set db [ord::get_db]
  set a [$db findMaster $name_a]
  set b [$db findMaster $name_b]
  if {$a eq "NULL" || $b eq "NULL"} {
    return 0
  }
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
    && [eco_shapes $a] eq [eco_shapes $b]}]
}

# An ECO whose incremental route does not end clean is dropped: the routed
# database goes on to fill unchanged, so that the sign-off judges the design
# as routed, and the report below says what the ECO would have changed and
# why it was dropped. Every other failure of this script stops the stage.
set eco_dropped_report $::env(REPORTS_DIR)/5_2_eco_dropped.txt
file delete $eco_dropped_report
proc eco_drop {reason} {
  set f [open $::eco_dropped_report w]
  puts $f "ECO dropped: $reason"
  puts $f "The routed database 5_2_route.odb went on to fill unchanged."
  puts $f [format "Repairs that were dropped: %d cells added (%d at input ports), %d resized, %d removed, %d nets to route again" \
    $::added $::port_buffers $::resized $::removed $::rerouted]
  foreach corner [sta::scenes] {
    lassign [dict get $::eco_slacks before $corner] setup hold
    puts $f [format "Before the ECO: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  close $f
  puts "ECO DROPPED: $reason; the routed database goes on without the ECO's repairs ($::eco_dropped_report)"
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco.odb
  # file copy keeps the source's date, and make dates the stage by its result
  file mtime $::env(RESULTS_DIR)/5_2_eco.odb [clock seconds]
  exit 0
}

# routed design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# timing of the routed wires
# The parasitics come from eco_extract.tcl, run before this script. The SDC
# is read once they are in, so that its port budgets count from the mean
# clock arrival of the routed tree, as at sign-off. The written SDC of the
# tree stage is not read first: a second read replaces input delays that have
# a reference pin, which stops OpenSTA later (ORD-2018).
eco_step parasitics eco_read_spef $::env(RESULTS_DIR)/5_2_route.spef
set ::clock_tree_built 1
eco_step constraints source $::env(OCB_SDC)
set_propagated_clock [all_clocks]
set violations [eco_report before]
report_checks -path_delay max -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3

# repairs
# The repairs keep the extracted parasitics of the nets that they leave alone
# and estimate the nets that they change from Steiner trees. With no source
# set, the resizer uses wire-load models for every net it visits (EST-0027),
# and with the global routes as source it crashes on routed nets.
set cells_before [eco_cells $block]
set pins_before [eco_net_pins $block]
log_cmd global_route -start_incremental
est::set_parasitics_src placement
if {$violations > 0} {
  eco_step repair_design repair_design -verbose \
    -slew_margin $slew_margin -cap_margin $cap_margin
}

# input ports that still break the slew limit
# repair_design leaves the nets of input ports alone, and the flow's port
# buffers skip inputs under case analysis (test_mode in run r13), so such a
# port gets one strong buffer beside it. The kit gives every pin one limit.
set port_buffers 0
if {[sta::max_slew_violation_count] > 0} {
  set slew_limit [sta::max_slew_check_limit]
  set core [$block getCoreArea]
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    if {$net eq ""} {
      error "ECO: no timing net for port [get_full_name $port]"
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_limit} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$box xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yCenter]))}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_full_name $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_port_buffer -net_name eco_port_net
    puts [format "ECO: %s buffered at its port, %.1f ps of slew before" [get_full_name $port] $worst]
    incr port_buffers
  }
}

# Setup is repaired by threshold-voltage swaps alone, which change no
# footprint and so no wire: any other move needs the incremental route,
# which raised over a thousand violations in run r23 (runs/r23).
eco_step repair_setup repair_timing -setup -verbose -setup_margin $setup_margin -sequence vt_swap
eco_step repair_hold repair_timing -hold -verbose -hold_margin $hold_margin
eco_report repaired

# legalization of new and resized cells
set added 0
set resized 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if {$master_before ne [[$inst getMaster] getName]} {
    incr resized
    if {![eco_same_footprint $master_before [[$inst getMaster] getName]]} {
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: $added added, $resized resized ($swapped of them to a cell of the same footprint, which keeps its wires), $removed removed"

eco_step placement detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
eco_step global_route global_route -end_incremental

# wires of changed nets
# A net whose pins changed, or whose cells moved or changed master, loses its
# detailed wires and is routed again from its global route.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master_before location_before orient_before
  if {$location_before ne [$inst getLocation] || $orient_before ne [$inst getOrient]
      || ![eco_same_footprint $master_before [[$inst getMaster] getName]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
dict for {name pins} [eco_net_pins $block] {
  set net [$block findNet $name]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set moved 1
      break
    }
  }
  if {!$moved && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets: $rerouted to route"

# route the changed nets, or apply the swaps
set swap_only [expr {$rerouted == 0 && $added == 0 && $removed == 0 && $resized > 0 && $resized == $swapped}]
if {!$swap_only} {
  # route the changed nets
  # The router writes its violations after every iteration: in runs r19 and
  # r23 the first pass on the routed database raised over a thousand M1 and M2
  # spacing violations far from the changed nets (r23: 1,521, then 1,453 with
  # 1,448 of them unchanged by the second pass), and only the final report
  # said where, which a stopped run never writes.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 -drc_report_iter_step 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # Two passes at most: each walks the whole die (22 minutes for the first in
  # run r23), and in run r23 the second left 1,448 of the first's 1,521
  # violations as they were. The flow's own bound is 64.
  lappend route_args -droute_end_iter 2
  # A pin without an access point (DRT-1231) can stop the router on a net that
  # was not touched. The wires of the nets that the message names are then
  # destroyed as well and the route is run again.
  # With no net changed the router is not run: even then it walks the whole
  # die, which took longer than 35 minutes in run r19.
  set attempts 0
  while {$rerouted > 0 && [catch {eco_step detailed_route detailed_route {*}$route_args} message]} {
    incr attempts
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:']+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    if {$attempts > 3 || ![string match *DRT-1231* $message] || ![llength $nets]} {
      eco_drop "detailed route stopped: $message"
    }
    foreach net [lsort -unique $nets] {
      puts "ECO: wires of [$net getName] destroyed after DRT-1231"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set drc [expr {$rerouted > 0 ? [drt::detailed_route_num_drvs] : 0}]
  if {$drc > 0} {
    eco_drop "$drc routing violations remain after the router's passes (reports/5_2_eco_drc.rpt)"
  }
  if {![design_is_routed]} {
    eco_drop "the design has unrouted nets after the router's passes"
  }
  log_cmd write_db $::env(RESULTS_DIR)/5_2_eco.odb

  # timing of the new wires
  # The database is already written, since extraction rewrites the wires.
  define_process_corner -ext_model_index 0 X
  eco_step extract extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  eco_read_spef $::env(RESULTS_DIR)/5_2_eco.spef
  eco_report after
  report_checks -path_delay max -scenes slow -format end -group_path_count 3
  report_checks -path_delay min -scenes fast -format end -group_path_count 3

} else {
  # threshold-voltage swaps alone
  # The resizer's swaps destroy the detailed wires of the swapped cells' nets
  # (run r27: 23 swaps left 67 nets unrouted in this session, and the ECO was
  # dropped), though a swap to a cell of the same footprint needs no new wire.
  # When the repairs changed nothing but such swaps, they are applied by a
  # session of its own (eco_swaps.tcl) to the routed database as read from
  # disk, with odb's swapMaster, which keeps every wire; that session writes
  # 5_2_eco.odb and stops if any net is then unrouted. The timing after the
  # ECO is the repaired timing above, on the routed wires' parasitics.
  set swap_file $::env(RESULTS_DIR)/5_2_eco_swaps.txt
  set f [open $swap_file w]
  set swaps 0
  dict for {name cell} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [lindex $cell 0]} {
      puts $f [list $name [lindex $cell 0] $master]
      incr swaps
    }
  }
  close $f
  eco_step swaps exec openroad -no_init -exit -threads 1 \
    [file join [file dirname [info script]] eco_swaps.tcl] >@ stdout 2>@ stderr
  if {![file exists $::env(RESULTS_DIR)/5_2_eco.odb]} {
    error "ECO: the swap session wrote no database"
  }
  dict set ::eco_slacks after [dict get $::eco_slacks repaired]
  dict set ::eco_limits after [dict get $::eco_limits repaired]
  set drc 0
}

# summary
puts "ECO summary"
puts [format "  cells: %d added (%d at input ports), %d resized, %d removed, %d nets routed again" \
  $added $port_buffers $resized $removed $rerouted]
foreach corner [sta::scenes] {
  lassign [dict get $eco_slacks before $corner] setup_before hold_before
  lassign [dict get $eco_slacks after $corner] setup_after hold_after
  puts [format "  %s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $corner $setup_before $setup_after $hold_before $hold_after]
}
lassign [dict get $eco_limits before] slews_before caps_before
lassign [dict get $eco_limits after] slews_after caps_after
puts "  slew violations $slews_before -> $slews_after, capacitance $caps_before -> $caps_after"
if {$rerouted > 0} {
  puts "  routing violations: $drc"
} elseif {$swap_only} {
  puts "  routing violations: the router was not run; $swaps swaps applied with their wires kept"
} else {
  puts "  routing violations: the router was not run, since no net changed"
}
foreach {name seconds} $eco_times {
  puts [format "  %s: %.0f s" $name $seconds]
}
