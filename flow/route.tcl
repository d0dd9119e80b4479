source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

load_corners $flow_out/cts.odb
set_parasitics_model
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global routing runs with its log captured, so that its overflow can be read
# and a congested result stops the stage.
proc routed_globally {stage args} {
  global reports
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set handle [open $reports/${stage}_global_route.txt w]
  puts -nonewline $handle $log
  close $handle
  if {$failed} {
    save_stage ${stage}_failed
    fail "global routing at $stage: $message"
  }
  set overflow 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow} {
    save_stage ${stage}_failed
    fail "global routing at $stage left an overflow of $overflow"
  }
}

proc legalize {stage} {
  global reports
  detailed_placement
  utl::redirectStringBegin
  set failed [catch {check_placement -verbose -report_file_name $reports/${stage}_check_placement.rpt} message]
  puts -nonewline [utl::redirectStringEnd]
  if {$failed} {
    fail "check_placement at $stage: $message"
  }
}

# PORT DIODES
# The block's abstract carries no antenna figures, so the chip top cannot
# see the gate area behind an input pin. Each data input gets a diode beside
# its pin inside the block. The clock inputs are left to their trees.
set diode_master [[ord::get_db] findMaster $diode]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {core_clk axi_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - round(2 * $dbu))}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - round(4 * $dbu))}]
  set cell [odb::dbInst_create $block $diode_master port_diode_$port_diodes]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr port_diodes
}
global_connect
legalize route_port_diodes
puts "port diodes: $port_diodes"

# LAYERS
# Metal2 is kept mostly for pin access beside the cells, which shortens
# detailed routing on this kit at this size. Signals route on Metal2 to
# Metal5 globally, and the detailed router may add Metal1 pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
pin_access
routed_globally route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary route_global

# REPAIR ON GLOBAL ROUTES
repair_design -match_cell_footprint
global_route -start_incremental
legalize route_design
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
global_route -start_incremental
legalize route_timing
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
estimate_parasitics -global_routing
timing_summary route_repaired

# ANTENNAS ON GLOBAL ROUTES
global_route -start_incremental
repair_antennas $diode -iterations 5 -ratio_margin 30
legalize route_antennas
routed_globally route_antennas -end_incremental -congestion_report_file $reports/route_congestion_antennas.rpt
write_guides $flow_out/route.guide
global_connect
save_stage global_route

# FILL
# Plain fill cells only: the kit's decap cells break M1.b. Placed before
# detailed routing, they route clean.
filler_placement $fill_cells
utl::redirectStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/route_fill_check.rpt} message]
puts -nonewline [utl::redirectStringEnd]
if {$failed} {
  fail "check_placement after fill: $message"
}
global_connect

# DETAILED ROUTE
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $flow_out/route_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS ON DETAILED ROUTES
# A net that still breaks the rule gets a diode in a gap that the fill gives
# up, and the router then mends the touched nets.
set round 0
while {$round < 3} {
  utl::redirectStringBegin
  check_antennas -report_file $reports/route_antennas_$round.rpt
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp {Found (\d+) net violations} $log -> nets] || $nets == 0} break
  remove_fillers
  repair_antennas $diode -iterations 1 -ratio_margin 30
  legalize route_antennas_$round
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr round
}

# CHECKS
set violations [drt::detailed_route_num_drvs]
utl::redirectStringBegin
check_antennas -report_file $reports/route_antennas.rpt
set antenna_log [utl::redirectStringEnd]
puts -nonewline $antenna_log
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
set handle [open $reports/route_summary.txt w]
puts $handle "router violations $violations"
puts $handle "antenna rounds after detailed routing $round"
puts $handle [string trim $antenna_log]
close $handle
puts [read [open $reports/route_summary.txt]]

save_stage route
