source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/fanout.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/reset_paths.tcl

# REPAIR ON EXTRACTED PARASITICS
# The global routes' estimate reads long nets, most of all those on Metal5
# over the SRAMs, far lighter than extraction does, and leaves slew, hold and
# tree balance misses. A round of repair on the routes' extracted
# parasitics mends them, and the router then routes the touched nets again.
# The flow runs two rounds (ECO_FROM and ECO_TO name the databases): after
# one, the rerouted nets left hold misses of up to 0.4 ns (run e7). Each
# runs in a session of its own: after global-route estimates in the same
# session, repair on read parasitics stops with EST-0104.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_corners $flow_out/$from.odb
set_parasitics_model
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_layer_adjustments

# EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/${from}_$corner.spef
}
time_reset_arcs $reports/${to}_extracted_reset_arcs.txt
timing_summary ${to}_extracted
report_checks -path_delay max -group_path_count 30 -format end > $reports/${to}_extracted_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/${to}_extracted_paths.txt

# REPAIR
# Cells and pins are noted first, so that the nets to route again can be
# found afterwards. Hold is repaired to 0.1 ns: the cells that a round adds
# are routed after it, and run r10's last round left -0.245 ns at sign-off
# from +0.05 in its own view.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

remove_fillers
global_route -start_incremental
balance_trees $reports/${to}_extracted_balance.txt {}
tune_sram_leads $reports/${to}_extracted_leads.txt {}
# Register clock pins over 0.12 ns at the slow corner (about 73 ps at the
# typical one) get a stronger leaf driver before the skew trim measures the
# leaves, and the port registers are brought within 0.25 ns of their mean
# after it: the tree stage holds them within 0.3 ns on placement estimates,
# and r32's routed wires put one 0.43 ns late (0.338 ns at sign-off).
strengthen_clock_leaves $reports/${to}_extracted_leaf_slew.txt 0.12
trim_branch_skew $reports/${to}_extracted_skew.txt
tune_port_registers $reports/${to}_extracted_port_registers.txt {} 0.25
remove_series_rebuffers $reports/${to}_extracted_rebuffers.txt
set_max_transition 1.5 [current_design]
repair_design -match_cell_footprint
buffer_weak_drivers ${to}_extracted
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
reset_arcs off
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -match_cell_footprint -verbose
report_reset_arcs $reports/${to}_reset_arcs_repaired.txt
reset_arcs off
legalize ${to}_extracted

# Every net of a new, resized or moved cell, and every net whose pins
# changed, loses its wires, so that the router draws it again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair on extracted parasitics: [dict size $touched] nets to route again"
routed_globally ${to}_extracted -end_incremental -congestion_report_file $reports/${to}_congestion_extracted.rpt
filler_placement $fill_cells
global_connect
set antenna_rounds [route_in_detail ${to}_extracted]

# CHECKS
routing_summary $to "antenna rounds after detailed routing $antenna_rounds" \
  "nets routed again after the repair on extracted parasitics [dict size $touched]"
save_stage $to
