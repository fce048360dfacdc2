# The ECO's threshold-voltage swaps applied to the routed database, in a
# session of its own (called by eco.tcl). Each line of 5_2_eco_swaps.txt
# names a cell, its master in the routed database and the master to swap
# to, of the same footprint. odb's swapMaster keeps the wires, which the
# resizer's swap destroys.
set db [ord::get_db]
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set f [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt]
set count 0
foreach line [split [read $f] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO swaps: no cell $name in the routed database"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "ECO swaps: $name is [[$inst getMaster] getName] in the routed database, not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "ECO swaps: $name could not be swapped to $to"
  }
  incr count
}
close $f
if {![design_is_routed -verbose]} {
  error "ECO swaps: the design has unrouted nets after $count swaps"
}
write_db $::env(RESULTS_DIR)/5_2_eco.odb
puts "ECO swaps: $count cells swapped, every net still routed"
