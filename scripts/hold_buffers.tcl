source [file dirname [info script]]/../flow/setup.tcl

set odb $::env(CHECK_INPUT)
if {$odb eq "" || ![file exists $odb]} {
  fail "hold_buffers: no database '$odb'"
}
read_db $odb
set block [ord::get_db_block]

# Hold and delay cells are the delay gates and the buffers that hold repair
# names hold*. Each SRAM input is followed back through buffers to the logic
# that drives it.
proc delay_cell {inst} {
  return [expr {[string match {sg13g2_dlygate*} [[$inst getMaster] getName]] || [string match {hold*} [$inst getName]]}]
}

proc buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set driven 0
set delayed 0
set cells 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set per_macro {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  dict set per_macro $name {0 0 0}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [regexp {_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match {sg13g2_tie*} [[$driver getMaster] getName]]} continue
    set count 0
    while {$driver ne "NULL" && [buffer_cell $driver]} {
      if {[delay_cell $driver]} {
        incr count
        set master [$driver getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [driver_of [$input getNet]]
    }
    incr driven
    incr cells $count
    if {$count} {
      incr delayed
    }
    lassign [dict get $per_macro $name] macro_driven macro_delayed macro_cells
    dict set per_macro $name [list [incr macro_driven] [expr {$macro_delayed + ($count > 0)}] [incr macro_cells $count]]
  }
}
if {!$driven} {
  fail "hold_buffers: no driven SRAM input found in $odb"
}

# The budget is one delay cell for each driven SRAM input.
set handle [open $reports/hold_buffers.txt w]
puts $handle "database $odb"
puts $handle [format "%-32s %8s %8s %8s" macro inputs delayed cells]
dict for {name counts} $per_macro {
  puts $handle [format "%-32s %8d %8d %8d" $name {*}$counts]
}
puts $handle [format "%-32s %8d %8d %8d" total $driven $delayed $cells]
puts $handle [format "hold and delay cells on SRAM inputs: %d, %.0f um2, budget %d" $cells $area $driven]
set passed [expr {$cells <= $driven}]
puts $handle [expr {$passed ? "PASS" : "FAIL: over the budget of one cell for each driven SRAM input"}]
close $handle
puts [read [open $reports/hold_buffers.txt]]
exit [expr {!$passed}]
