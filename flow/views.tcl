source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set views $flow_out/views
file mkdir $views
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
if {$view eq "abstract"} {
  read_db $flow_out/final.odb
  write_abstract_lef -bloat_occupied_layers $views/emr_demod.lef
  write_verilog -remove_cells $fill_cells $views/emr_demod.v
  foreach corner {slow fast} {
    file copy -force $flow_out/final.spef $views/emr_demod_$corner.spef
  }
  file copy -force $::env(SDC_FILE) $views/emr_demod.sdc
  puts "views: LEF, netlist, parasitics and constraints in $views"
  exit 0
}

# TIMING MODEL OF ONE CORNER
# Each corner is written in a session of its own: with several corners
# loaded, every model gets the slow corner's clock-to-output.
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $view]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $view]
read_db $flow_out/final.odb
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macros.lib
}

# The model must hold the block's own delays only. A driving cell on the
# clock port would be counted into every arc, so the SDC's driving cells are
# dropped while it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $flow_out/final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name emr_demod_$view -cell_name emr_demod $views/emr_demod_$view.lib
puts "views: timing model of the $view corner in $views/emr_demod_$view.lib"
