# MODES
# The flow mode is the functional one with both test inputs left free, so
# that placement and repair also see the shift paths and the scan enable tree.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
  func {
    set core_period 6.944
    set axi_period 13.888
    set scan_level 0
  }
  shift {
    set core_period 50.0
    set axi_period 50.0
    set scan_level 1
  }
  flow {
    set core_period 6.944
    set axi_period 13.888
    set scan_level free
  }
  default {
    error "emr_demod.sdc: unknown mode '$mode' (func, shift or flow)"
  }
}

# CLOCKS
# axi_clk is core_clk divided by two at the chip top and arrives on its own
# port, edge-aligned with every other core_clk edge, so the two are timed
# together.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# The two clock ports may be up to 0.1 ns apart at the block edge. Paths
# between the clocks take that skew on top of the capturing clock's own
# uncertainty.
set port_skew 0.1
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup [expr {0.4 + $port_skew}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup [expr {0.2 + $port_skew}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold [expr {0.05 + $port_skew}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold [expr {0.05 + $port_skew}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Both test inputs are static within a mode: low in functional use, high
# while the chains shift.
if {$scan_level ne "free"} {
  set_case_analysis $scan_level [get_ports scan_en]
  set_case_analysis $scan_level [get_ports scan_mode]
}

# DRIVERS AND LOADS
set west_inputs [get_ports -filter "direction == input" fe_*]
set west_outputs [get_ports -filter "direction == output" fe_*]
set east_inputs [get_ports -filter "direction == input" mcu_*]
set east_outputs [get_ports -filter "direction == output" mcu_*]
set north_inputs [get_ports -filter "direction == input" s_axi_*]
set north_outputs [get_ports -filter "direction == output" s_axi_*]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set resets [get_ports {core_rst_n axi_rst_n}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $west_inputs $east_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $north_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk axi_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $resets [get_ports {scan_en scan_mode scan_in[*]}]]
set_load 0.010 [concat $west_outputs $east_outputs [get_ports scan_out[*]]]
set_load 0.020 $north_outputs

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# WEST, FRONT END
set_input_delay {*}$core_outside -max 2.5 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 2.5 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# EAST, CONTROLLER MCU
# mcu_rec_ready drives the load enable of the record register directly.
set_input_delay {*}$core_outside -max 3.4 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 3.4 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# NORTH, AXI4-LITE
# s_axi_bready and s_axi_rready drive the load enables of the response
# registers directly.
set_input_delay {*}$axi_outside -max 7.0 $north_inputs
set_input_delay {*}$axi_outside -min 0.0 $north_inputs
set_output_delay {*}$axi_outside -max 7.0 $north_outputs
set_output_delay {*}$axi_outside -min 0.0 $north_outputs

# SOUTH, SCAN
# Chains 0 to 6 shift on core_clk and chain 7 on axi_clk. The tester gets a
# fifth of the period on each side.
set core_scan_budget [expr {0.2 * $core_period}]
set axi_scan_budget [expr {0.2 * $axi_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]

# In the flow mode the test inputs only need to reach every scan pin and
# clock gate within a core period, which a buffered tree does with margin.
if {$scan_level eq "free"} {
  set test_controls [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_outside 0.0 $test_controls
  set_input_delay {*}$axi_outside 0.0 -add_delay $test_controls
}

# SOUTH, RESETS
# The reset pins are asynchronous and reach only the first stage of their
# two-flop synchronizers (with scan_mode high, the domain reset through the
# bypass). Each is bounded to one period of its own clock and has no hold
# check, since the synchronizer resolves any arrival. The zero input delay
# only gives the bound a start point.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
set_false_path -hold -from $resets
