source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/reset_paths.tcl

load_corners $flow_out/cts.odb
set_parasitics_model
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# GLOBAL ROUTE
set_layer_adjustments
pin_access
routed_globally route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
time_reset_arcs $reports/route_reset_arcs.txt
timing_summary route_global
report_checks -path_delay max -group_path_count 30 -format end > $reports/route_global_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/route_global_paths.txt

# BALANCE ON GLOBAL ROUTES
# The trees were balanced on placement estimates, which read the long
# core_clk trunk slower than its routes do, so the balance is set again.
global_route -start_incremental
balance_trees $reports/route_balance.txt {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
legalize route_balance
routed_globally route_balance -end_incremental -congestion_report_file $reports/route_congestion_balance.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Cells made in the database must come after the incremental start, or the
# router's callbacks meet nets that it does not know (a crash in
# addDirtyNet while legalizing). Signal slew is held to 1.5 ns here and in
# the extracted rounds, below Liberty's 2.5 ns: in run r11 a nand4_1 drove
# a root gate's enable with 2.15 ns of slew and 1.9 ns of delay, which left
# the only setup miss and which no move of the timing repair mended.
set_max_transition 1.5 [current_design]
repair_design -match_cell_footprint
global_route -start_incremental
buffer_weak_drivers route_global
legalize route_design
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing

# Sizing keeps each cell's footprint, or the router's pin access no longer
# knows the resized cells (DRT-9419). The global routes see the detours
# around the SRAM rows that placement estimates miss, so setup is repaired
# here whatever the miss.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
reset_arcs off
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint -verbose
report_reset_arcs $reports/route_reset_arcs_repaired.txt
reset_arcs off
global_route -start_incremental
legalize route_timing
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
estimate_parasitics -global_routing
timing_summary route_repaired
report_checks -path_delay max -group_path_count 30 -format end > $reports/route_repaired_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/route_repaired_paths.txt

# ANTENNAS ON GLOBAL ROUTES
global_route -start_incremental
repair_antennas_free -iterations 5 -ratio_margin 30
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
set antenna_rounds [route_in_detail route]

# CHECKS
routing_summary route_first "antenna rounds after detailed routing $antenna_rounds"
save_stage route_first
