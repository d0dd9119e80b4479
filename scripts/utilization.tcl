source [file dirname [info script]]/../flow/setup.tcl

set layout $::env(CHECK_INPUT)
if {![file exists $layout]} {
  fail "utilization: no layout '$layout'"
}
if {[file extension $layout] eq ".def"} {
  read_physical_views
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

# AREAS
# Fill cells take no part; taps, diodes, clock and repair cells do.
lassign [box_um [$block getDieArea]] die_width die_height
lassign [box_um [$block getCoreArea]] core_width core_height
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {sg13g2_fill_*} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]

set lines {}
lappend lines "layout $layout"
lappend lines [format "die %.2f x %.2f um (%.3f mm2), aspect %.3f, long side %s" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] $aspect [expr {$die_width >= $die_height ? "west to east" : "south to north"}]]
lappend lines [format "core %.2f x %.2f um (%.3f mm2)" $core_width $core_height [expr {$core_area / 1e6}]]
lappend lines [format "cells %d, %.0f um2, macros %.0f um2" $cells $cell_area $macro_area]
lappend lines [format "utilization %.1f%% (cells and macros over the core)" $utilization]

# STARTING UTILIZATION
# As the floorplan stage recorded it from the synthesized netlist.
set misses {}
set start ""
if {[file exists $reports/floorplan.txt]} {
  regexp {starting utilization ([0-9.]+)%} [read [open $reports/floorplan.txt]] -> start
}
if {$start ne ""} {
  lappend lines [format "starting utilization %.1f%%, from the floorplan report" $start]
  if {abs($start - 53.0) > 1.0} {
    lappend misses [format "starting utilization %.1f%%, not 53%%" $start]
  }
} else {
  lappend lines "starting utilization: no floorplan report beside this layout"
}

# OUTLINE
# A rectangle of about 1.7 to 1, long side west to east.
if {abs($aspect - 1.7) > 0.05} {
  lappend misses [format "aspect %.3f, not 1.7" $aspect]
}
foreach miss $misses {
  lappend lines "MISS: $miss"
}
lappend lines [expr {[llength $misses] ? "FAIL" : "PASS"}]
set handle [open $reports/utilization.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [read [open $reports/utilization.txt]]
exit [expr {[llength $misses] > 0}]
