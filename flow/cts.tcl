source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/fanout.tcl
source [file dirname [info script]]/reset_paths.tcl

load_corners $flow_out/spares.odb
set_parasitics_model
read_constraints flow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The pin that drives a net, a cell's output or a port, and where it is.
proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [list [pin_name $driver] {*}[pin_xy $driver]]
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list [$bterm getName] $x $y]
}

# SRAM CLOCK PINS
# The SRAM clock pins are taken out of the tree builder's sinks, which it
# would balance against the flops. They are tapped from the built tree ahead
# of their read data registers further down.
set sram_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set source [driver_of $net]
    if {$source eq "NULL"} {
      set source [lindex [$net getBTerms] 0]
    }
    dict lappend sram_taps [list $inst $source] $iterm
    $iterm disconnect
  }
}
if {![dict size $sram_taps]} {
  fail "no SRAM clock pin found"
}

# ROOT CLOCK GATES
# Placement set the core_clk root gates at the clock entry and holds them
# there (FIRM), since the tree builder otherwise moves each gate to the
# middle of its sinks.
set root_gates [core_root_gates]
foreach inst $root_gates {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "root gate [$inst getName] is not held at the entry"
  }
}
puts "root clock gates: [llength $root_gates] held at the core_clk entry"

# FREE-RUNNING BRANCH
# The registers on the core_clk pin net itself (phase counter, strobe_q,
# reset synchronizer) and the root gates at the phase counter move behind
# one buffer at the entry, so that the pin net holds the entry's gates and
# that buffer alone and its tree stays at the entry. Left on the pin net, they made the tree builder span the die with
# an H-tree of 13 buf_8 (trial t3: 0.28 mW at full rate).
lassign [clock_entry core_clk] entry_x entry_y
set entry_gates [lmap inst $root_gates {expr {[far_root_gate $inst] ? [continue] : $inst}}]
lassign [pin_xy [[lindex $entry_gates 0] findITerm CLK]] gate_x gate_y
set free_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] core_free_clock]
$free_root setLocation $entry_x $gate_y
$free_root setPlacementStatus PLACED
set free_net [odb::dbNet_create $block core_free_clock_net]
$free_net setSigType CLOCK
set moved 0
foreach iterm [[root_net core_clk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]] && ![far_root_gate $inst]} continue
  $iterm disconnect
  $iterm connect $free_net
  incr moved
}
[$free_root findITerm A] connect [root_net core_clk]
[$free_root findITerm X] connect $free_net
puts "free-running registers and far root gates behind core_free_clock: $moved"
move_gates_across_rows $reports/cts_gate_moves.txt
split_gate_sides $reports/cts_sides.txt

detailed_placement

# TREES
# IHP's Liberty allows a fanout of 8 on clock nets too, so leaf clusters hold
# at most 8 sinks, and a net that still drives more after the tree is split
# below by location. Buffers 250 um apart gave 0.4 ns less insertion delay
# than 100 um, with a fifth fewer tree cells, but left root buffers driving
# 32 pins; 200 um is kept. The strongest buffer is buf_8: the buf_16 trunk
# of the earlier runs ran at full rate above the root gates and took 2.7 mW
# (R6 in the design review). The builder's own latency balancing is off: it
# put chains of buf_8 in front of the gates, at full rate (run r5: 235 of
# them). The branches are balanced below their gates instead.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size $fanout_limit \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load \
  -no_insertion_delay
set_propagated_clock [all_clocks]
rebuild_full_rate $reports/cts_full_rate.txt
pull_leaf_buffers $reports/cts_leaf_sides.txt
set ::clock_tree_built 1
read_constraints flow
buffer_gate_outputs $reports/cts_gate_buffers.txt
balance_gate_branches $reports/cts_branches.txt
shorten_late_branches $reports/cts_late_branches.txt
estimate_parasitics -placement

# SRAM CLOCK TAPS
# The read data of each SRAM arrives 5.2 to 5.4 ns after its clock at the
# slow corner, so its clock must lead its read data registers by about
# 0.5 ns. Each SRAM gets a buffer beside its clock pins, fed from the net of
# its own gated branch whose arrival gives the lead nearest to that.
set target_lead 0.5

# Nets of the branch below a tree net, through the tree's buffers only.
proc branch_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {![is_tree_cell $cell] || [string match {sram_tap_*} [$cell getName]]} continue
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set handle [open $reports/cts_sram_taps.txt w]
puts $handle [format "%-28s %-10s %8s %8s %8s  %s" macro branch registers reg_ns sram_ns tap]
set tap_index 0
dict for {key pins} $sram_taps {
  lassign $key inst source
  set net [$source getNet]

  # A gate that clocked nothing but the SRAM is left without a net by the
  # tree builder, and gets one back here.
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_clk]
    $net setSigType CLOCK
    $source connect $net
  }
  set net_name [$net getName]
  set registers [read_registers $inst]
  lassign [pin_xy [lindex $pins 0]] pin_x pin_y

  # The tap buffer drives the SRAM's clock pins from a new net.
  set tap_name sram_tap_$tap_index
  set tap [odb::dbInst_create $block $tap_master $tap_name]
  $tap setLocation $pin_x $pin_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block ${tap_name}_clk]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach pin $pins {
    $pin connect $tap_net
  }
  incr tap_index

  # Without a read data register, the branch's own net serves.
  if {![llength $registers]} {
    [$tap findITerm A] connect $net
    puts $handle [format "%-28s %-10s %8d %8s %8s  %s, no read data register" [$inst getName] $net_name 0 - - $net_name]
    continue
  }

  # The candidates are the nets of the branch on the clock path down to the
  # read data registers, ranked by the lead that each would give from its own
  # arrival and its distance to the pins. The three best are tried.
  set branch [branch_nets $net]
  set candidates {}
  foreach register [lrange $registers 0 3] {
    set path_net [[$register findITerm CLK] getNet]
    while {$path_net ne "NULL"} {
      if {$path_net in $branch && $path_net ni $candidates} {
        lappend candidates $path_net
      }
      set driver [driver_of $path_net]
      if {$driver eq "NULL" || $path_net eq $net} break
      set input [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      set path_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  # A gate's own output is no candidate where a buffer's is: the weak gate
  # would drive the wire to the SRAM (run r8: 0.53 pF on a lane's root gate).
  set buffered {}
  foreach candidate $candidates {
    set driver [driver_of $candidate]
    if {$driver ne "NULL" && ![string match {sg13g2_*lgcp_*} [[[$driver getInst] getMaster] getName]]} {
      lappend buffered $candidate
    }
  }
  if {[llength $buffered]} {
    set candidates $buffered
  }
  if {![llength $candidates]} {
    set candidates [list $net]
  }
  set register_arrival [mean [lmap register $registers {arrival "[$register getName]/CLK" slow}]]
  set ranked {}
  foreach candidate $candidates {
    lassign [net_source $candidate] source_pin x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set estimate [expr {[arrival $source_pin slow] + 0.15 + 0.0004 * $distance / $dbu}]
    lappend ranked [list [expr {abs($register_arrival - $estimate - $target_lead)}] $candidate]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    set candidate [lindex $entry 1]
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $candidate
    estimate_parasitics -placement
    set lead [expr {$register_arrival - [arrival [pin_name [lindex $pins 0]] slow]}]
    if {![llength $best] || abs($lead - $target_lead) < abs([lindex $best 0] - $target_lead)} {
      set best [list $lead $candidate]
    }
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [lindex $best 1]
  estimate_parasitics -placement

  # A lead well over the target is trimmed with cells in front of the pins:
  # a delay cell for each 0.7 ns over, buf_2 steps for the rest. The SB
  # SRAMs' taps hang on full-rate nets, where run r12 strung twelve buf_2
  # steps before each (0.1 mW of coarse search) for a lead of 1.25 ns. The
  # last cell before the pins is a buf_2, since a delay cell's drive is weak.
  set lead [expr {$register_arrival - [arrival [pin_name [lindex $pins 0]] slow]}]
  set step 0
  set last sg13g2_buf_8
  while {$lead > $target_lead + 0.15 && $step < 6} {
    set last [expr {$lead - $target_lead > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set tap_net [buffer_net $tap_net $last ${tap_name}_trim_$step $pin_x $pin_y]
    estimate_parasitics -placement
    set lead [expr {$register_arrival - [arrival [pin_name [lindex $pins 0]] slow]}]
    incr step
  }
  if {[string match {*dlygate*} $last]} {
    set tap_net [buffer_net $tap_net sg13g2_buf_2 ${tap_name}_trim_$step $pin_x $pin_y]
    estimate_parasitics -placement
    set lead [expr {$register_arrival - [arrival [pin_name [lindex $pins 0]] slow]}]
  }
  puts $handle [format "%-28s %-10s %8d %8.3f %8.3f  %s, lead %.3f ns" [$inst getName] $net_name \
    [llength $registers] $register_arrival [expr {$register_arrival - $lead}] [[lindex $best 1] getName] $lead]
}
close $handle
puts [read [open $reports/cts_sram_taps.txt]]

# FANOUT
file delete $reports/cts_clock_split.txt
split_clock_fanout $reports/cts_clock_split.txt
estimate_parasitics -placement

# BALANCE BETWEEN THE TREES
# The paths between core_clk and axi_clk are timed as synchronous, so the
# registers at both ends of them must see the same clock arrival.
balance_trees $reports/cts_balance.txt {estimate_parasitics -placement}
split_clock_fanout $reports/cts_clock_split.txt

# PORT REGISTERS
# The port budgets count from the port registers' mean clock arrival, and
# sign-off holds each of them within 0.5 ns of it.
tune_port_registers $reports/cts_port_registers.txt {estimate_parasitics -placement}

# A register moved up its branch adds a load to the net above, so the nets
# are split again.
split_clock_fanout $reports/cts_clock_split.txt

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
timing_summary cts_tree

# REPAIR
# Setup first, then hold, which also covers the shift paths (scan_en is
# free in the flow mode) and the SRAM inputs, whose hold time the early SRAM
# clock only partly covers.
# Setup repair also sees the reset assertion paths into the SRAM inputs and
# the other clock (flow/reset_paths.tcl).
time_reset_arcs $reports/cts_reset_arcs.txt
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
set cells_setup [llength [$block getInsts]]
reset_arcs off
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint -verbose
report_reset_arcs $reports/cts_reset_arcs_repaired.txt
reset_arcs off
set cells_hold [llength [$block getInsts]]
puts "repair: [expr {$cells_setup - $cells_before}] cells for setup, [expr {$cells_hold - $cells_setup}] for hold"

# DETAILED PLACEMENT
detailed_placement
utl::redirectStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/cts_check_placement.rpt} message]
puts -nonewline [utl::redirectStringEnd]
if {$failed} {
  fail "check_placement after the tree: $message"
}
check_macros

# REPORTS
estimate_parasitics -placement
timing_summary cts
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_endpoints.txt
report_design_area > $reports/cts_area.txt
report_cell_usage -file $reports/cts_cells.txt
report_root_enables $reports/cts_root_enables.txt
global_connect
set handle [open $reports/cts_repair.txt w]
puts $handle "setup repair cells [expr {$cells_setup - $cells_before}]"
puts $handle "hold repair cells [expr {$cells_hold - $cells_setup}]"
close $handle

# NETLIST AND PARASITICS FOR POWER
# The power ratios and their split are measured here on placement
# estimates, before routing (make power-cts).
rename_nets_apart
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_out/cts.v
# One file a corner comes out; the slow corner's capacitance scale is the
# nearer to extracted wires, so power reads that one.
estimate_parasitics -placement -spef_file $flow_out/cts.spef
file copy -force $flow_out/cts_slow.spef $flow_out/cts.spef

save_stage cts
