source [file dirname [info script]]/setup.tcl

load_stage global_place
read_constraints $::env(CHECK_MODE)
check_constrained sdc_$::env(CHECK_MODE)
