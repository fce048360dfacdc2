# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh sizes, derived in the specification (Power grid)
set m9_width 1.6
set m9_pitch 5.4
set m8_width 1.0
set m8_pitch 10.8

# Rails reach M9 through single-cut stacks, one M7 track wide, so the stacks
# leave M3 to M7 to the signals. Stacks two cuts wide left rails unconnected.
# M8 sits in a grid of its own, because it runs parallel to the rails and the
# rail grid would take it for a missing strap.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 1 \
  -split_cuts {M3 0.144 M4 0.144 M5 0.144 M6 0.144 M7 0.144 M8 0.144 M9 0.144}

# mesh
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# register files
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M9} -max_columns 1 \
  -split_cuts {M5 0.144 M6 0.144 M7 0.144 M8 0.144 M9 0.144}
