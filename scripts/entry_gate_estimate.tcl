set database $::env(ESTIMATE_DB)
set cells_file $::env(ESTIMATE_CELLS)
set split_file $::env(ESTIMATE_SPLIT)
set saif_dir $::env(ESTIMATE_SAIF)
set report $::env(ESTIMATE_OUT)
set workloads {workload hover coarse}

proc fail {message} {
  puts "MISS: $message"
  exit 1
}

foreach path [list $database $cells_file $split_file] {
  if {![file exists $path]} {
    fail "input $path is missing"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PER-CELL POWER
# Whole-cell dynamic power in uW for fine scan, hover and coarse search, and
# the class that the power split gave each cell.
set power {}
set class {}
set trace {}
set handle [open $cells_file]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] < 8 || ![string is double -strict [lindex $line 4]]} continue
  lassign $line name master kind unit fine hover coarse
  dict set power $name [list $fine $hover $coarse]
  dict set class $name $kind
  if {[regexp {\((core_clk|axi_clk) (full|gated)} $line -> clock rate]} {
    dict set trace $name "$clock $rate"
  }
}
close $handle
if {[dict size $power] < 1000} {
  fail "$cells_file holds [dict size $power] cells"
}

# Rows of the power split in mW, fine, hover and coarse.
set rows {}
set handle [open $split_file]
foreach line [split [read $handle] "\n"] {
  foreach row {{trunk buffers above the root gates} {root gates, clock pins} {branch buffers to ungated flops and taps}
               {ungated flops, clock pins} {ungated flops, data} {standard cells, sum of categories}} {
    if {[regexp "^\\s*\\d?\\s*[string map {, \\,} $row]\\s+\\d+\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> fine hover coarse]} {
      dict set rows $row [list $fine $hover $coarse]
    }
  }
}
close $handle
if {[dict size $rows] != 6} {
  fail "$split_file lacks rows: found [dict keys $rows]"
}

proc row {name index} {
  return [lindex [dict get $::rows $name] $index]
}

# Sum of whole-cell power in mW over cells that pass a filter.
proc cell_sum {names index} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [lindex [dict get $::power $name] $index]}]
  }
  return [expr {$sum / 1000.0}]
}

proc cells_of {kind clock} {
  set found {}
  dict for {name value} $::class {
    if {$value eq $kind && [dict exists $::trace $name] && [lindex [dict get $::trace $name] 0] eq $clock} {
      lappend found $name
    }
  }
  return $found
}

# ACTIVITY
# Toggle count and high time of the nets that the estimate needs, from each
# workload's SAIF.
proc gclk_net {gate} {
  set inst [$::block findInst $gate]
  if {$inst eq "NULL"} {
    fail "no cell $gate"
  }
  return [string map {\\ {}} [[[$inst findITerm GCLK] getNet] getName]]
}

set root_gates [lsort [cells_of root_gate core_clk]]
if {[llength $root_gates] < 10} {
  fail "only [llength $root_gates] core_clk root gates in $cells_file"
}
set wanted [dict create core_clk 1 sbs_enable 1 sbb_enable 1 u_sb_s.read_pending 1 u_sb_b.read_pending 1 \
  u_sequencer.context_clk 1]
foreach gate $root_gates {
  dict set wanted [gclk_net $gate] 1
}
set activity {}
foreach workload $workloads {
  set path $saif_dir/$workload.saif
  if {![file exists $path]} {
    fail "input $path is missing"
  }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)} $line -> name t0 t1 tc]
        && [dict exists $wanted [string map {\\ {}} $name]]} {
      set name [string map {\\ {}} $name]
      dict set activity $workload $name [list [expr {$t0 + $t1}] $t1 $tc]
    }
  }
  close $handle
  foreach name [dict keys $wanted] {
    if {![dict exists $activity $workload $name]} {
      fail "$name is not in $path"
    }
  }
}

# Share of core_clk edges that a gated net passes.
proc duty {workload net} {
  set clock [lindex [dict get $::activity $workload core_clk] 2]
  return [expr {double([lindex [dict get $::activity $workload $net] 2]) / $clock}]
}

# Share of time a net is high.
proc high {workload net} {
  lassign [dict get $::activity $workload $net] total t1
  return [expr {double($t1) / $total}]
}

# GEOMETRY
proc location {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Length of a rectilinear spanning tree over points, the first one the root.
proc tree_length {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set length 0.0
  while {[llength $outside]} {
    set best {}
    foreach point $outside {
      foreach member $inside {
        set distance [manhattan $point $member]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $point]
        }
      }
    }
    set length [expr {$length + [lindex $best 0]}]
    lappend inside [lindex $best 1]
    set outside [lsearch -all -inline -not -exact $outside [lindex $best 1]]
  }
  return $length
}

# FULL-RATE WIRE COST
# The core_clk trunk's buffers, by whole-cell power (their own and their
# output nets' switching), over the half perimeter of the nets they drive.
set trunk [cells_of full_trunk core_clk]
set trunk_length 0.0
foreach name $trunk {
  set trunk_length [expr {$trunk_length + [net_hpwl [[[$block findInst $name] findITerm X] getNet]]}]
}
set trunk_mw [cell_sum $trunk 2]
set per_mm [expr {$trunk_mw / $trunk_length * 1000.0}]

# Mean whole-cell power of a delay cell and a root gate's clock pin at full rate.
set chain_cells [lmap name [cells_of full_branch core_clk] \
  {expr {[string match *dlygate* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}}]
set chain_cell_mw [expr {[cell_sum $chain_cells 2] / [llength $chain_cells]}]
set gate_pin_mw [expr {[row {root gates, clock pins} 2] / 21.0}]

# Free-running registers that stay at full rate, and those that move below
# a gate with the gate's net that stands for its duty.
set moved {u_sb_s.read_pending u_sb_b.read_pending u_sequencer.context_deferred u_sequencer.readout_bank}
set moved_duty_net {u_sb_s.read_pending u_sb_s.read_pending u_sb_b.read_pending u_sb_b.read_pending
  u_sequencer.context_deferred u_sequencer.context_clk u_sequencer.readout_bank u_sequencer.context_clk}
set free {}
foreach name [concat [cells_of ungated_flop core_clk] [cells_of ungated_flop axi_clk]] {
  set keep 1
  foreach prefix $moved {
    if {[string match "${prefix}*" $name]} {
      set keep 0
    }
  }
  if {$keep} {
    lappend free $name
  }
}
set all_free [concat [cells_of ungated_flop core_clk] [cells_of ungated_flop axi_clk]]
set free_core [lmap name $free {expr {[lindex [dict get $trace $name] 0] eq "core_clk" ? $name : [continue]}}]

# SRAM taps on full-rate core_clk nets: their cells move below a new gate on
# each SB macro, open for its accesses and the edge after each read.
set taps [lmap name [cells_of full_branch core_clk] {expr {[string match sram_tap_* $name] ? $name : [continue]}}]
set sb_duty {}
foreach workload $workloads {
  dict set sb_duty $workload [expr {max([high $workload sbs_enable] + [high $workload u_sb_s.read_pending], \
    [high $workload sbb_enable] + [high $workload u_sb_b.read_pending])}]
}

# ESTIMATE
set handle [open $report w]
puts $handle "database    $database"
puts $handle "power split $split_file"
puts $handle "activity    $saif_dir/{workload,hover,coarse}.saif"
puts $handle ""
puts $handle [format "core_clk trunk: %d buffers, %.3f mW at full rate, %.0f um of net half perimeter, %.3f mW per mm" \
  [llength $trunk] $trunk_mw $trunk_length $per_mm]
puts $handle [format "delay cell at full rate %.4f mW, root gate clock pin %.4f mW" $chain_cell_mw $gate_pin_mw]
puts $handle ""
puts $handle "ROOT GATES: share of core_clk edges passed, and the distance from the entry"
puts $handle [format "%-36s %7s %7s %7s %9s %9s" gate fine hover coarse "se um" "south um"]

# The entry as in 1.0, and the core_clk and core_rst_n pins moved to the
# middle of the south edge, where the entry is the lane 0 channel above the
# gap between the south macros and the reset synchronizer stands beside it.
set se [list [expr {[lindex [[$block findBTerm core_clk] getFirstPinLocation] 1] / double($dbu)}] 0.0]
set south [list [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}] 165.0]
set entries [dict create "south-east corner" $se "middle of the south edge" $south]
set lines {}
foreach gate $root_gates {
  set here [location $gate]
  set row [format "%-36s" $gate]
  foreach workload $workloads {
    append row [format " %7.4f" [duty $workload [gclk_net $gate]]]
  }
  foreach entry [dict keys $entries] {
    append row [format " %9.0f" [manhattan $here [dict get $entries $entry]]]
  }
  puts $handle $row
}
puts $handle ""

set base_full [expr {[row {trunk buffers above the root gates} 2] + [row {root gates, clock pins} 2] \
  + [row {branch buffers to ungated flops and taps} 2] + [row {ungated flops, clock pins} 2] + [row {ungated flops, data} 2]}]
set flop_full [expr {[row {ungated flops, clock pins} 2] + [row {ungated flops, data} 2]}]
set flop_scale [expr {$flop_full / [cell_sum $all_free 2]}]

dict for {entry point} $entries {
  puts $handle "ENTRY AT THE [string toupper $entry] ([format %.0f [lindex $point 0]], [format %.0f [lindex $point 1]] um), mW"
  puts $handle [format "%-58s %8s %8s %8s" item fine hover coarse]
  set totals {0.0 0.0 0.0}
  set items {}

  # Full rate on both clocks.
  set entry_mw [cell_sum clkbuf_0_core_clk 2]
  lappend items [list "core_clk pin net and entry buffer" $entry_mw $entry_mw $entry_mw]
  set gates_mw [expr {$gate_pin_mw * 23}]
  lappend items [list "root gates' clock pins (21, and 2 new on the SB macros)" $gates_mw $gates_mw $gates_mw]
  set flops_mw [expr {[cell_sum $free 2] * $flop_scale}]
  lappend items [list "free-running registers ([llength $free] of [llength $all_free]), clock and data" $flops_mw $flops_mw $flops_mw]
  set points [list $point]
  foreach name $free_core {
    if {$entry ne "south-east corner" && [string match u_reset_core.* $name]} {
      lappend points $point
    } else {
      lappend points [location $name]
    }
  }
  set free_length [tree_length $points]
  set chain_mw [expr {4 * $chain_cell_mw}]
  set branch_mw [expr {$free_length / 1000.0 * $per_mm + $chain_mw}]
  lappend items [list [format "core_clk branch to them (%.0f um, 4 delay cells)" $free_length] $branch_mw $branch_mw $branch_mw]
  set axi [concat [cells_of full_trunk axi_clk] [cells_of full_branch axi_clk]]
  set axi_mw [cell_sum $axi 2]
  lappend items [list "axi_clk trunk and branches as in 1.0 ([llength $axi] cells)" $axi_mw $axi_mw $axi_mw]

  # The axi_clk balance chain at the port: buf_4 steps of about 0.1 ns each
  # in 1.0, delay cells of about 0.6 ns each instead.
  set steps [lmap name $axi {expr {[regexp {^axi_clk_balance_([1-9]|1[0-9])$} $name] ? $name : [continue]}}]
  set axi_chain [lmap name [cells_of full_branch axi_clk] \
    {expr {[string match *dlygate* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}}]
  set delay_cells [expr {int(ceil([llength $steps] * 0.1 / 0.6))}]
  set chain_change [expr {$delay_cells * [cell_sum $axi_chain 2] / [llength $axi_chain] - [cell_sum $steps 2]}]
  lappend items [list "axi_clk balance: [llength $steps] buf_4 steps become $delay_cells delay cells" \
    $chain_change $chain_change $chain_change]
  set full_mw [expr {$entry_mw + $gates_mw + $flops_mw + $branch_mw + $axi_mw + $chain_change}]

  # Gated, at each gate's share of the edges.
  set moved_row {}
  set tap_row {}
  set flop_row {}
  foreach index {0 1 2} workload $workloads {
    set sum 0.0
    foreach gate $root_gates {
      set sum [expr {$sum + [manhattan [location $gate] $point] / 1000.0 * $per_mm * [duty $workload [gclk_net $gate]]}]
    }
    lappend moved_row $sum
    lappend tap_row [expr {[cell_sum $taps $index] * [dict get $sb_duty $workload]}]
    set flops 0.0
    foreach {prefix net} $moved_duty_net {
      set names [lmap name $all_free {expr {[string match "${prefix}*" $name] ? $name : [continue]}}]
      set rate [expr {[string match *_clk $net] ? [duty $workload $net] : [high $workload $net]}]
      set flops [expr {$flops + [cell_sum $names $index] * $flop_scale * $rate}]
    }
    lappend flop_row $flops
  }
  lappend items [list "distribution from the entry to each root gate's unit, gated" {*}$moved_row]
  lappend items [list "SB SRAM taps ([llength $taps] cells) below the new gates" {*}$tap_row]
  lappend items [list "registers moved below gates ([llength $moved])" {*}$flop_row]

  set ratios {}
  foreach item $items {
    puts $handle [format "%-58s %8.3f %8.3f %8.3f" {*}$item]
  }
  set new_cells {}
  foreach index {0 1 2} {
    set added 0.0
    foreach item $items {
      set added [expr {$added + [lindex $item [expr {$index + 1}]]}]
    }
    lappend new_cells [expr {[row {standard cells, sum of categories} $index] - $base_full + $added}]
  }
  puts $handle [format "%-58s %8.3f %8.3f %8.3f" "full-rate clock in 1.0 (trunk, gate pins, branches, flops)" $base_full $base_full $base_full]
  puts $handle [format "%-58s %8.3f %8.3f %8.3f" "standard cells in 1.0" {*}[dict get $rows {standard cells, sum of categories}]]
  puts $handle [format "%-58s %8.3f %8.3f %8.3f" "standard cells, estimate" {*}$new_cells]
  set coarse [expr {[lindex $new_cells 2] / [lindex $new_cells 0]}]
  set hover [expr {[lindex $new_cells 1] / [lindex $new_cells 0]}]
  set ceiling [expr {0.15 * [lindex $new_cells 0]}]
  puts $handle [format "coarse / fine %.1f%% (at most 15%%), margin %.3f mW; hover / fine %.1f%% (at most 40%%); full rate %.3f mW" \
    [expr {100 * $coarse}] [expr {$ceiling - [lindex $new_cells 2]}] [expr {100 * $hover}] $full_mw]
  puts $handle ""
}
close $handle
puts [read [open $report]]
