# functional ECO on release 1.1's final database: patch, place, route
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(OCB_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
package require json
source [file join [file dirname [info script]] eco_lib.tcl]

set patch_file $::env(OCB_ECO_PATCH)
set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle
set prefix $::env(OCB_ECO_PREFIX)

set touched_nets {}
set added_cells {}
set removed_cells {}
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}




# net of a patch reference
proc eco_reference_net {reference} {
  global block prefix
  if {[dict exists $reference net]} {
    set name $prefix[dict get $reference net]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      puts "ECO: net $name added"
    }
    return $net
  }
  if {[dict exists $reference port]} {
    set port [dict get $reference port]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO: no port $port in the database"
    }
    set net [$bterm getNet]
    # input ports are buffered at the pins: new loads go behind the buffer
    set loads [eco_loads $net]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[eco_function [[$buffer getMaster] getName]] eq "BUF"} {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
    }
    return $net
  }
  if {[dict exists $reference cell]} {
    set name [dict get $reference cell]
    set inst [eco_find_inst $block $name]
    if {$inst eq "NULL"} {
      error "ECO: cell $name is not in the database"
    }
    if {[dict exists $reference master]} {
      set expected [eco_function [dict get $reference master]]
      set found [eco_function [[$inst getMaster] getName]]
      if {$expected ne $found} {
        error "ECO: cell $name is $found in the database, not $expected"
      }
    }
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: pin $name/[dict get $reference pin] is not connected in the database"
    }
    return [$iterm getNet]
  }
  error "ECO: unread reference $reference"
}

# patch
set cells [dict get $patch cells]
dict for {name cell} $cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  dict set added_cells $prefix$name 1
  puts "ECO: cell $prefix$name ([dict get $cell master]) added"
}
dict for {name cell} $cells {
  set inst [$block findInst $prefix$name]
  dict for {pin reference} [dict get $cell outputs] {
    set net [eco_reference_net [dict create net $reference]]
    [$inst findITerm $pin] connect $net
    eco_touch $net
    puts "ECO: $prefix$name/$pin connected to [$net getName]"
  }
  dict for {pin reference} [dict get $cell inputs] {
    set net [eco_reference_net $reference]
    [$inst findITerm $pin] connect $net
    eco_touch $net
    puts "ECO: $prefix$name/$pin connected to [$net getName]"
  }
}

set dead_nets {}
foreach entry [dict get $patch reconnect] {
  set source [eco_reference_net [dict get $entry source]]
  if {[dict exists $entry port]} {
    error "ECO: reconnecting an output port is not supported"
  }
  set inst [eco_find_inst $block [dict get $entry cell]]
  if {$inst eq "NULL"} {
    error "ECO: register [dict get $entry cell] is not in the database"
  }
  set iterm [$inst findITerm [dict get $entry pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $source
  eco_touch $old
  eco_touch $source
  lappend dead_nets $old
  puts "ECO: [$inst getName]/[dict get $entry pin] reconnected from [$old getName] to [$source getName]"
}

# gates left without loads
# Only combinational cells go: registers, macros, clock cells and cells of the
# tree are never swept.
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  if {[llength [eco_loads $net]] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]]} {
        incr outputs
      }
    }
    if {$outputs || [$master isSequential] || [$master getType] ne "CORE"
        || [dict exists $added_cells [$inst getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "ECO: cell [$inst getName] ([$master getName]) removed"
    dict set removed_cells [$inst getName] [$master getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      eco_touch $input
      lappend dead_nets $input
    }
  }
  puts "ECO: net [$net getName] removed"
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
global_connect

# placement of the new cells
set removed_fill [eco_place $block [dict keys $added_cells]]
dict for {name master} $removed_fill {
  dict set removed_cells $name $master
}
check_placement -verbose

# the nets whose pins changed, for the route
set handle [open $::env(RESULTS_DIR)/5_2_eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

puts "ECO summary: [dict size $added_cells] cells added, [dict size $removed_cells] removed\
  ([dict size $removed_fill] of them fill cells), [dict size $touched_nets] nets to route"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
