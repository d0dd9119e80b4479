source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/fanout.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/reset_paths.tcl

# TIMING FIX ON THE ROUTED DATABASE
# The repair rounds can leave a few clock gate enables late. Their paths
# hold a weak driver on a long wire, often a cell without a larger size
# (sg13g2_a221oi_1, sg13g2_nand3b_1), and the resizer's rebuffering fails
# there (RSZ-0075). Each such driver on a path that misses gets a strong
# buffer beside it, hold is repaired, and only the touched nets are routed
# again.
load_corners $flow_out/route.odb
set_parasitics_model
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_layer_adjustments

foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/route_$corner.spef
}
time_reset_arcs $reports/route_fix_reset_arcs.txt
timing_summary route_fix_extracted
report_checks -path_delay max -group_path_count 30 -format end > $reports/route_fix_extracted_endpoints.txt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# The incremental global route must see every change from here on.
remove_fillers
global_route -start_incremental

# WEAK DRIVERS ON FAILING PATHS
# A driver whose output slew at the slow corner is over 0.45 ns on the
# worst path of a register endpoint within 0.05 ns of missing. Paths from
# the scan ports are left out: in the flow's own mode scan_en is free, and
# its tree is held.
set slew_limit 0.45
utl::redirectStringBegin
foreach group {core_clk axi_clk} {
  report_checks -path_delay max -path_group $group -scenes slow -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0.05 -fields {slew cap fanout} -digits 3
}
set paths [utl::redirectStringEnd]
set weak {}
set from_scan 0
foreach line [split $paths "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set from_scan [expr {$start in {scan_en scan_mode}}]
    continue
  }
  if {$from_scan} continue
  if {![regexp {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \((\S+)\)} $line -> slew pin_name master]} continue
  if {$slew <= $slew_limit || $master in {sg13g2_buf_8 sg13g2_buf_16}} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL" || [sta::Pin_net $pin] eq "NULL"} continue
  set net [sta::sta_to_db_net [sta::Pin_net $pin]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  dict set weak [$net getName] [list $net $pin_name $slew [sta::sta_to_db_pin $pin]]
}

# SLEW LIMITS
# The repair rounds do not look at the typical corner, where sign-off holds
# register clock pins to 150 ps. Register clock pins still over 0.12 ns at
# the slow corner (about 73 ps at the typical one) get a stronger leaf
# driver or a clock buffer at their centre (strengthen_clock_leaves). A data
# pin over its Liberty limit at the slow corner (r30: an SRAM write enable
# behind a buf_1 on a 400 um net) adds its driver to the weak ones.
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow -digits 3
set violators [utl::redirectStringEnd]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    fail "route_fix: slew violator $pin_name on a net that the stage cannot buffer"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    fail "route_fix: slew violator $pin_name has no driver"
  }
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  dict set weak [$net getName] [list $net $driver_name $slew $driver]
}

strengthen_clock_leaves $reports/route_fix_clock_buffers.txt 0.12

set index 0
set handle [open $reports/route_fix_buffers.txt w]
puts $handle "strong buffers beside [dict size $weak] weak drivers on paths within 0.05 ns of missing or over a slew limit"
dict for {name entry} $weak {
  lassign $entry net pin_name slew driver
  while {[$block findInst timing_buffer_$index] ne "NULL"} {
    incr index
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] timing_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block timing_buffer_${index}_out]
  $output setSigType SIGNAL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  puts $handle [format "%-40s slew %.3f  timing_buffer_%d" $pin_name $slew $index]
}
close $handle
puts [read [open $reports/route_fix_buffers.txt]]

# REPAIR AND LEGALIZATION
remove_series_rebuffers $reports/route_fix_rebuffers.txt
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
reset_arcs off
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -match_cell_footprint -verbose
report_reset_arcs $reports/route_fix_reset_arcs_repaired.txt
reset_arcs off
legalize route_fix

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
puts "timing fix: [dict size $touched] nets to route again"
routed_globally route_fix -end_incremental -congestion_report_file $reports/route_fix_congestion.rpt
filler_placement $fill_cells
global_connect
set antenna_rounds [route_in_detail route_fix]

# CHECKS
routing_summary route_fix "antenna rounds after detailed routing $antenna_rounds" \
  "nets routed again after the timing fix [dict size $touched]"
save_stage route_fix
