source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/fanout.tcl

load_stage global_place
set_parasitics_model
read_constraints flow

# ROOT CLOCK GATES
# The core_clk root gates stand at the clock entry, so that the full-rate
# part of core_clk ends there and each unit's branch runs below its own
# gate (runs/entry_gate_estimate.rst). They are set there before the
# test-enable tree is built and the enable wires are repaired, and held
# (FIRM) once legalized.
set root_gates [place_root_gates]

# RESET TREES
# The synchronized resets reach nearly every flop, and the clock gates' test
# enables, which open the gates during reset, reach every gate. Each gets a
# tree by location, eight pins a buffer (seven on the resets, which keep a
# load free for a spare flop), before repair, whose own fanout
# repair strings weak buffers one after another. The test enables run from
# the late-clocked synchronizer to gates clocked 2 ns earlier, so their
# tree is held to short nets (buf_8 groups within 200 um, then 600 um).
file delete $reports/place_reset_trees.txt
build_pin_trees $reports/place_reset_trees.txt RESET_B * 64 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {} \
  $reset_fanout_limit
build_pin_trees $reports/place_reset_trees.txt SCE {sg13g2_*lgcp_*} 32 \
  {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} {200 600}

# REPAIR
# Slew, capacitance and fanout are repaired on the placement's wire estimate,
# with margins: a net that crosses a row of SRAMs detours around it (they
# block Metal1 to Metal4), and after routing such nets read two to three
# times their estimated load. Wires longer than 500 um get repeaters.
estimate_parasitics -placement
repair_design -match_cell_footprint -max_wire_length 500 -slew_margin 40 -cap_margin 40
estimate_parasitics -placement
protect_pin_trees SCE {sg13g2_*lgcp_*}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}
utl::redirectStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/place_check.rpt} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  fail "check_placement: $message"
}
check_macros
check_supplies
check_grid

estimate_parasitics -placement
check_constrained place
save_stage place
write_def $flow_out/place.def

# TIMING
# Reported in the functional mode: the test inputs, free during repair, are
# held low from here on.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

proc endpoint_slacks {clock kind} {
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  utl::redirectStringBegin
  report_checks -path_group $clock -path_delay $path_delay -group_path_count 100000 \
    -endpoint_path_count 1 -format end -slack_max 0.0
  set log [utl::redirectStringEnd]
  set slacks {}
  foreach line [split $log "\n"] {
    if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set handle [open $reports/place_timing.txt w]
puts $handle "functional mode, slow corner, placement parasitics, ideal clocks"
puts $handle [format "%-10s %-6s %10s %10s %10s" clock check wns_ns tns_ns violators]
foreach clock {core_clk axi_clk asynchronous} {
  foreach kind {setup hold} {
    set slacks [endpoint_slacks $clock $kind]
    set wns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
    set tns [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    puts $handle [format "%-10s %-6s %10.3f %10.3f %10d" $clock $kind $wns $tns [llength $slacks]]
  }
}
close $handle

report_checks -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 \
  -format end -slack_max 0.0 > $reports/place_endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -path_group axi_clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $reports/place_paths.txt
utl::redirectStringBegin
report_design_area
set area_line [string trim [utl::redirectStringEnd]]
set handle [open $reports/place_timing.txt a]
puts $handle "\n$area_line"
close $handle
utl::redirectStringBegin
report_cell_usage
set usage [utl::redirectStringEnd]
set handle [open $reports/place_cells.txt w]
puts -nonewline $handle $usage
close $handle

# CONGESTION
# Global routing gives the estimate; its guides are not kept. The layer
# adjustments leave Metal2 mostly to pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
utl::redirectStringBegin
global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/place_congestion.rpt
set log [utl::redirectStringEnd]
puts -nonewline $log
set handle [open $reports/place_route_estimate.txt w]
puts -nonewline $handle $log
close $handle
