source [file dirname [info script]]/setup.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
load_stage $stage
read_constraints $::env(CHECK_MODE)
check_constrained sdc_${stage}_$::env(CHECK_MODE)
