# usage: CHECK_DB=in.odb CASE=name OUT=out.odb openroad -no_init -exit tests/cases/sync/bad.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set first {}
foreach inst [$block getInsts] {
  if {[string match *u_hdr_wptr_sync.stage1_q*3* [$inst getName]]} {
    set first $inst
    break
  }
}
set net [[$first findITerm QN] getNet]
$net setDoNotTouch 0
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set second [$iterm getInst]
  }
}
$second setPlacementStatus PLACED
set box [$second getBBox]
set row_height [[$second getMaster] getHeight]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

switch $::env(CASE) {
  apart {
    $second setLocation [expr {[$box xMin] + [ord::microns_to_dbu 10.0]}] [$box yMin]
  }
  other_row {
    $second setLocation [$box xMin] [expr {[$box yMin] + $row_height}]
  }
  extra_load {
    set buffer [odb::dbInst_create $block $buffer_master extra_load_buffer]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
  }
  buffered {
    set buffer [odb::dbInst_create $block $buffer_master repair_buffer]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set data [$second findITerm D]
    $data disconnect
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block repair_net]
    [$buffer findITerm Y] connect $buffered
    $data connect $buffered
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
puts "case $::env(CASE) on [$first getName]"
write_db $::env(OUT)
