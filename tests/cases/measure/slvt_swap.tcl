read_db $::env(SOURCE_DB)

# two cells in five swapped to SLVT
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "swapped $swapped cells"

write_db $::env(EDITED_DB)
