source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/fanout.tcl

load_stage pdn
set_parasitics_model
read_constraints flow

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing-driven, at the slow corner with the derates and uncertainties of the
# SDC. The target density leaves the channels room for the repair buffers and
# the clock tree.
set placement_density 0.60
global_placement -density $placement_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# SCAN CHAINS
source [file dirname [info script]]/scan_chains.tcl

# CHECKS
estimate_parasitics -placement
check_constrained global_place
check_macros
check_supplies

report_design_area
save_stage global_place
