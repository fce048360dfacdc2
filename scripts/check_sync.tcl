# usage: CHECK_DB=file.odb openroad -no_init -exit scripts/check_sync.tcl
# The limits are the specification's (Clock domain crossings): both stages of
# a synchronizer in one row, centres at most 2 um apart, and the first stage's
# output loaded by the second stage's data input and at most its scan input.
set span_limit 2.0
set pairs_expected 148

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pairs 0
set widest 0.0
set widest_name {}
foreach first [$block getInsts] {
  if {![string match *stage1_q* [$first getName]] || [$first findITerm QN] eq "NULL"} {
    continue
  }
  incr pairs
  set name [$first getName]
  set net [[$first findITerm QN] getNet]
  if {$net eq "NULL"} {
    fail "$name drives nothing"
    continue
  }

  # loads
  set second {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $first} {
      continue
    }
    if {$pin eq "D" && [string match *stage2_n_q* [$inst getName]]} {
      set second $inst
    } else {
      lappend others "[$inst getName]/$pin"
    }
  }
  foreach iterm [$net getITerms] {
    if {$second ne "" && [$iterm getInst] eq $second && [[$iterm getMTerm] getName] eq "SI"} {
      set others [lsearch -all -inline -not -exact $others "[$second getName]/SI"]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend others "port [[lindex [$net getBTerms] 0] getName]"
  }
  if {$second eq ""} {
    fail "$name does not drive a second stage's data input"
    continue
  }
  if {[llength $others]} {
    fail "$name also drives [join $others {, }]"
  }

  # placement
  if {[$first getPlacementStatus] eq "NONE" || [$second getPlacementStatus] eq "NONE"} {
    fail "$name or its second stage is not placed"
    continue
  }
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  set span [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
  if {$span > $widest} {
    set widest $span
    set widest_name $name
  }
  if {$y1 != $y2} {
    fail "$name and its second stage stand in different rows"
  }
  if {$span > $span_limit} {
    fail [format "%s is %.3f um from its second stage, the limit is %.1f um" $name $span $span_limit]
  }
}

if {$pairs != $pairs_expected} {
  fail "$pairs synchronizer first stages found, the design has $pairs_expected"
}
puts [format "synchronizer pairs: %d, widest %.3f um (%s), limit %.1f um" $pairs $widest $widest_name $span_limit]
if {$failures} {
  puts "synchronizer check: $failures failures"
  exit 1
}
puts "synchronizer check: passed"
