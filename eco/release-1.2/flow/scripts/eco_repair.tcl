# timing of the changed design on the sign-off's parasitics, repaired only
# where the change needs it
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_2_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
package require json
set block [ord::get_db_block]
set prefix $::env(OCB_ECO_PREFIX)

# The SDC is read once the parasitics are in, so that its port budgets count
# from the routed tree, as at sign-off.
log_cmd read_spef -corner slow $::env(OCB_ECO_SPEF_SLOW)
log_cmd read_spef -corner fast $::env(OCB_ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(OCB_SDC)
set_propagated_clock [all_clocks]

# pins of the change
set handle [open $::env(OCB_ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
set endpoints {}
foreach entry [dict get $patch reconnect] {
  lappend endpoints [get_pins "[[eco_find_inst $block [dict get $entry cell]] getName]/[dict get $entry pin]"]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && ![eco_is_fill $inst]} {
    lappend new_cells [$inst getName]
  }
}
set new_pins [get_pins -of_objects [get_cells $new_cells]]

proc eco_slacks {pins} {
  set worst_setup 1e30
  set worst_hold 1e30
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$hold ne "INF" && $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  return [list $worst_setup $worst_hold]
}

foreach scene {slow fast} {
  puts [format "ECO timing: %s worst setup %.1f ps, hold %.1f ps over the design" $scene \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
}
lassign [eco_slacks $endpoints] endpoint_setup endpoint_hold
lassign [eco_slacks $new_pins] cell_setup cell_hold
# pin slacks come in the SDC's unit, ps on this platform
puts [format "ECO timing: changed registers' inputs: setup %.1f ps, hold %.1f ps" $endpoint_setup $endpoint_hold]
puts [format "ECO timing: through the new cells: setup %.1f ps, hold %.1f ps" $cell_setup $cell_hold]
foreach pin $endpoints {
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout}
}
# release 1.1 has no slew or capacitance violation, so any is the change's
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
puts "ECO timing: $slew_violations slew and $cap_violations capacitance violations"

set setup_short [expr {min($endpoint_setup, $cell_setup) < 0}]
set hold_short [expr {min($endpoint_hold, $cell_hold) < 0}]
if {!$setup_short && !$hold_short && $slew_violations == 0 && $cap_violations == 0} {
  puts "ECO repair: the change meets timing, nothing repaired"
  file copy -force $::env(RESULTS_DIR)/5_2_eco.odb $::env(RESULTS_DIR)/5_route.odb
  file mtime $::env(RESULTS_DIR)/5_route.odb [clock seconds]
  exit 0
}

# repair of the change's paths
# Setup is repaired by threshold-voltage swaps, hold by delay buffers at the
# changed registers' inputs; the new cells are placed and routed as in the
# change itself.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
est::set_parasitics_src placement
if {$setup_short} {
  log_cmd repair_timing -setup -sequence vt_swap -verbose
}
if {$hold_short} {
  log_cmd repair_timing -hold -hold_margin 0 -verbose
}
set added {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    puts "ECO repair: cell $name ([[$inst getMaster] getName]) added"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    set from [dict get $cells_before $name]
    set to [[$inst getMaster] getName]
    puts "ECO repair: cell $name resized from $from to $to"
    if {[eco_function $from] ne [eco_function $to] || [[[ord::get_db] findMaster $from] getWidth] != [[$inst getMaster] getWidth]} {
      error "ECO repair: $name changed its footprint"
    }
  }
}
# the resizer's swaps drop the wires of the nets they touch
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set changed_nets [$net getName] 1
  }
}
eco_place $block $added
check_placement -verbose
set handle [open $::env(RESULTS_DIR)/5_3_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb
exec env OCB_ECO_ROUTE_STAGE=5_3_eco openroad -no_splash -threads $::env(NUM_CORES) -python -exit \
  [file join [file dirname [info script]] eco_route.py] >@ stdout 2>@ stderr
file copy -force $::env(RESULTS_DIR)/5_3_eco.odb $::env(RESULTS_DIR)/5_route.odb
