source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl

load_corners $flow_out/route_fix.odb
set block [ord::get_db_block]

# FINAL DATABASE
# Every cell added since the grid was built gets its supplies. The database
# and the DEF are written before extraction, which drops the router's patches.
global_connect
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  fail "[llength $open_pins] supply pins are unconnected, first [lindex $open_pins 0]"
}

puts "nets renamed apart from cells: [rename_nets_apart]"
save_stage final
write_def $flow_out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_out/final.v

# PARASITICS
# The kit's extraction rules hold one RC corner. Each timing corner reads it
# with its own capacitance scale, as sign-off does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_corner_spefs $flow_out/final.spef

# TIMING IN FUNCTIONAL MODE
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/final_$corner.spef
}
timing_summary final
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_clock_skew > $reports/final_skew.txt
report_design_area > $reports/final_area.txt
report_cell_usage -file $reports/final_cells.txt
report_root_enables $reports/final_root_enables.txt

# FREE LOADS
# Loads on each net that drives flop clock pins or resets. Reset nets leave
# one free under the kit's limit of 8 for a spare flop, and most clock
# leaves do.
set load_counts {}
set free_leaves {}
foreach net [$block getNets] {
  set kind ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      set kind clock
    } elseif {$pin eq "RESET_B" && $kind eq ""} {
      set kind reset
    }
  }
  if {$kind ne ""} {
    dict lappend load_counts $kind $loads
    if {$kind eq "clock" && $loads < 8} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend free_leaves [pin_xy $driver]
      }
    }
  }
}

# Clock leaves with a free load whose driver lies within 150 um of each
# spare cluster's centre.
set cluster_points {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName]  -> cluster]} {
    lassign [$inst getLocation] x y
    dict lappend cluster_points $cluster [list $x $y]
  }
}
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
set fewest ""
dict for {cluster points} $cluster_points {
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set near 0
  foreach leaf $free_leaves {
    lassign $leaf lx ly
    if {hypot($lx - $cx, $ly - $cy) <= $reach} {
      incr near
    }
  }
  if {$fewest eq "" || $near < [lindex $fewest 1]} {
    set fewest [list $cluster $near]
  }
}
set handle [open $reports/final_free_loads.txt w]
foreach kind {clock reset} {
  set counts [expr {[dict exists $load_counts $kind] ? [dict get $load_counts $kind] : {}}]
  set full [llength [lmap count $counts {expr {$count >= 8 ? $count : [continue]}}]]
  puts $handle [format "%-5s leaf nets %5d, most loads %d, nets without a free load %d" $kind [llength $counts] \
    [tcl::mathfunc::max 0 {*}$counts] $full]
}
puts $handle [format "spare clusters %d, fewest clock leaves with a free load within 150 um: %d (%s)" \
  [dict size $cluster_points] [lindex $fewest 1] [lindex $fewest 0]]
close $handle
puts [read [open $reports/final_free_loads.txt]]

# GDS
# The stream holds the final database's cells, wires and vias, with the
# cells' and the SRAMs' own layouts merged in.
set python $::env(PYTHON_EXE)
set flow_dir [file dirname [info script]]
if {[catch {exec $python $flow_dir/stream_gds.py $flow_out/final.def $flow_out/final.gds} message]} {
  fail "streaming the GDS: $message"
}
puts $message
if {[catch {exec $python $flow_dir/layout_picture.py $flow_out/final.gds $flow_out/final.png} message]} {
  fail "drawing the layout picture: $message"
}
puts $message
if {[catch {exec $python $flow_dir/layout_image.py $flow_out/final.def $flow_out/final_spares.png spares} message]} {
  fail "drawing the spare clusters: $message"
}
puts $message
