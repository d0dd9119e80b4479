proc fail {message} {
  puts "MISS: $message"
  puts "power-split: FAIL"
  exit 1
}

# INPUTS
foreach name {POWER_NETLIST POWER_SPEF POWER_SAIF_DIR POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set saif_dir $::env(POWER_SAIF_DIR)
set out $::env(POWER_OUT)
set workloads {workload hover coarse}
set corner typ_1p20V_25C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
set macro_liberties {}
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend macro_liberties $kit/sg13g2_sram/lib/${macro}_${corner}.lib
}
set sdc [file dirname [info script]]/../constraints/emr_demod.sdc

set inputs [list $netlist $spef $sdc $stdcell_liberty {*}$macro_liberties]
foreach workload $workloads {
  lappend inputs $saif_dir/$workload.saif $saif_dir/$workload.log
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}

# Each SAIF must come from a passing bench run.
foreach workload $workloads {
  set handle [open $saif_dir/$workload.log]
  set log [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS} $log]} {
    fail "the $workload run in $saif_dir/$workload.log did not pass"
  }
}
file mkdir $out

# TYPICAL CORNER
read_liberty $stdcell_liberty
foreach liberty $macro_liberties {
  read_liberty $liberty
}
read_verilog $netlist
link_design emr_demod
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# PARASITICS
# Only drivers of nets without loads (unused SRAM outputs and address bits)
# may lack parasitics.
if {[catch {read_spef $spef} message] || $message ne "1"} {
  fail "read_spef $spef: $message"
}
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set handle [open $out/parasitics.rpt]
set report [split [string trimright [read $handle]] "\n"]
close $handle
set unannotated -1
set partial -1
set loaded_unannotated {}
foreach line $report {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> pin_name] && $unannotated >= 0} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne "" && [$pin net] eq "NULL"} {
      set net ""
    } elseif {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
      set net [get_nets -quiet $pin_name]
    } else {
      fail "parasitics report names $pin_name, which is not in the netlist"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded_unannotated $pin_name
    }
  } else {
    fail "unparsed line in $out/parasitics.rpt: '$line'"
  }
}
if {$unannotated < 0 || $partial < 0} {
  fail "report_parasitic_annotation gave no driver counts"
}
if {$partial || [llength $loaded_unannotated]} {
  fail "$partial partly annotated drivers, [llength $loaded_unannotated] loaded drivers without parasitics\
    ([lrange $loaded_unannotated 0 4])"
}

# CELL LISTS
set cells {}
set macros {}
set inst_of [dict create]
foreach inst [get_cells *] {
  dict set inst_of [get_full_name $inst] $inst
  set master [[$inst liberty_cell] name]
  if {[string match RM_IHPSG13_* $master]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAM macros in $netlist, 8 expected"
}

proc is_clock_gate {inst} {
  return [string match {sg13g2_*lgcp_*} [[$inst liberty_cell] name]]
}

proc is_buffer {inst} {
  set master [$inst liberty_cell]
  return [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
}

proc output_nets {inst} {
  set nets {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      lappend nets [$pin net]
    }
  }
  $iterator finish
  return $nets
}

proc net_loads {net} {
  set loads {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && ![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

proc net_driver {net} {
  set iterator [$net pin_iterator]
  set driver NULL
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set driver [$pin instance]
    }
  }
  $iterator finish
  return $driver
}

# CLOCK NETWORK
# The trace starts at each clock port and follows buffers and inverters. A
# clock gate on a net that runs at full rate is a root gate, one below a gate
# a leaf gate, and everything past a gate runs gated.
set class [dict create]
set reason [dict create]
set parent [dict create]
set sram_clock_pins 0
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_net [get_nets -quiet [get_full_name $source]]
    if {$port_net eq ""} {
      fail "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    lappend queue [list $port_net full [get_name $clock] 0 NULL]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net rate clock level driver
  set net_name [get_full_name $net]
  foreach pin [net_loads $net] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set port [$pin port_name]
    set master [[$inst liberty_cell] name]
    if {[dict exists $class $name]} {
      fail "$name is reached twice by the clock trace"
    }
    if {[string match RM_IHPSG13_* $master]} {
      incr sram_clock_pins
      continue
    }
    set where "$clock $rate, level $level, $port on $net_name"
    if {[string match sg13g2_antenna* $master]} {
      dict set class $name antenna
      dict set reason $name "clock trace ($where), diode"
    } elseif {[is_buffer $inst]} {
      dict set class $name [expr {$rate eq "full" ? "full_buffer" : "gated_buffer"}]
      dict set reason $name "clock trace ($where)"
      dict set parent $name $driver
      foreach output [output_nets $inst] {
        lappend queue [list $output $rate $clock [expr {$level + 1}] $name]
      }
    } elseif {[is_clock_gate $inst] && $port eq "CLK"} {
      dict set class $name [expr {$rate eq "full" ? "root_gate" : "leaf_gate"}]
      dict set reason $name "clock trace ($where)"
      dict set parent $name $driver
      foreach output [output_nets $inst] {
        lappend queue [list $output gated $clock [expr {$level + 1}] $name]
      }
    } elseif {[get_property [$pin liberty_port] is_register_clock]} {
      dict set class $name [expr {$rate eq "full" ? "ungated_flop" : "gated_flop"}]
      dict set reason $name "clock trace ($where)"
    } else {
      fail "the clock trace reaches $name/$port ($master), which is neither buffer, gate nor clock pin"
    }
  }
}

# Full-rate buffers above a root gate form the trunk, the others feed only
# ungated flops and SRAM taps.
foreach name [dict keys $class] {
  if {[dict get $class $name] ne "root_gate"} continue
  set above [dict get $parent $name]
  while {$above ne "NULL" && [dict get $class $above] ne "full_trunk"} {
    dict set class $above full_trunk
    set above [dict get $parent $above]
  }
}
foreach name [dict keys $class] {
  if {[dict get $class $name] eq "full_buffer"} {
    dict set class $name full_branch
  }
}

# SPARES
# The spare clusters wait for a metal-only change with their inputs tied, so
# they draw leakage only. They are a class of their own, found by name alone.
foreach inst $cells {
  set name [get_full_name $inst]
  if {[string match spare_* $name] && ![dict exists $class $name]} {
    dict set class $name spare
    dict set reason $name "spare cell, inputs tied"
  }
}

# Every clock gate and flop must have been reached, and every cell named
# like a tree cell must sit on a traced clock net.
foreach inst $cells {
  set name [get_full_name $inst]
  if {[dict exists $class $name]} continue
  if {[is_clock_gate $inst]} {
    fail "clock gate $name is not reached from a clock port"
  }
  if {[regexp {^(clkbuf|clock_split|clock_near|delaybuf|sram_tap|core_clk_balance|axi_clk_balance)} $name]} {
    fail "$name is named like a clock tree cell but is not on a traced clock net"
  }
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property [$pin liberty_port] is_register_clock]} {
      fail "flop $name is not reached from a clock port"
    }
  }
  $iterator finish
}
set sram_clock_ports 0
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver liberty_cell] name]]} {
      incr sram_clock_ports
    }
  }
}
if {$sram_clock_pins != $sram_clock_ports} {
  fail "the clock trace reaches $sram_clock_pins of the $sram_clock_ports SRAM clock pins"
}

# UNITS
# Cells named by the RTL hierarchy belong to their unit, and the flow's own
# buffers to their kind. A cell that synthesis left unnamed belongs to the
# unit of the nearest named cell that it drives, or else of the nearest one
# that drives it.
set unit [dict create]
set kind_patterns {
  {^hold\d+$} hold
  {^(place|wire|rebuffer|fanout|max_length|max_cap|load_slew|slew_buffer_)\d+$} repair
  {^((input|output)\d+|port_buffer_.*)$} port
  {^(reset_b_tree|sce_tree|scan_en_tree)_} tree
  {^(port_diode|ANTENNA)_\d+$} antenna
}
set sources {}
foreach inst $macros {
  dict set class [get_full_name $inst] macro
}
foreach inst [concat $cells $macros] {
  set name [get_full_name $inst]
  if {[regexp {^(u_[^.]+)\.} $name -> prefix]} {
    dict set unit $name $prefix
    lappend sources $inst
    if {![dict exists $class $name]} {
      dict set class $name data
      dict set reason $name "name prefix $prefix"
    }
    continue
  }
  if {[dict exists $class $name]} continue
  foreach {pattern kind} $kind_patterns {
    if {[regexp $pattern $name]} {
      dict set class $name $kind
      dict set reason $name "flow name ($kind)"
      break
    }
  }
  if {![dict exists $class $name]} {
    dict set class $name data
  }
}

proc input_drivers {inst} {
  set drivers {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && [$pin net] ne "NULL"} {
      set driver [net_driver [$pin net]]
      if {$driver ne "NULL"} {
        lappend drivers $driver
      }
    }
  }
  $iterator finish
  return $drivers
}

proc output_loads {inst} {
  set loads {}
  foreach net [output_nets $inst] {
    foreach pin [net_loads $net] {
      lappend loads [$pin instance]
    }
  }
  return $loads
}

# Votes go one level at a time, so each cell takes the unit that most of its
# nearest named neighbours share.
proc spread {direction frontier} {
  upvar unit unit class class reason reason
  set level 1
  while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
      set from [dict get $unit [get_full_name $inst]]
      set neighbours [expr {$direction eq "fan-out" ? [input_drivers $inst] : [output_loads $inst]}]
      foreach neighbour $neighbours {
        set name [get_full_name $neighbour]
        if {[dict exists $unit $name] || [dict get $class $name] ni {data hold repair port tree gated_flop}} continue
        dict lappend votes $name $from
        dict set found $name $neighbour
      }
    }
    set frontier {}
    foreach name [lsort [dict keys $votes]] {
      set counts [dict create]
      foreach vote [dict get $votes $name] {
        dict incr counts $vote
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
      dict set unit $name $best
      if {[dict get $class $name] eq "data" && ![dict exists $reason $name]} {
        set way [expr {$direction eq "fan-out" ? "drives" : "is driven by"}]
        dict set reason $name "$way $best, $level cells away"
      }
      lappend frontier [dict get $found $name]
    }
    incr level
  }
}
spread fan-out $sources
spread fan-in [lmap name [dict keys $unit] {dict get $inst_of $name}]
foreach inst $cells {
  set name [get_full_name $inst]
  if {[dict get $class $name] eq "data" && ![dict exists $unit $name]} {
    dict set class $name unattributed
    dict set reason $name "no named cell in its fan-out or fan-in"
  }
}
set units [lsort -unique [lmap name [dict keys $unit] {dict get $unit $name}]]

# POWER PER WORKLOAD
# Flops and root gates are split at their clock pin. A second pass sets every
# other pin of these cells to no transitions, at its own duty, so that the
# clock pin's internal power is left alone.
set split_classes {root_gate ungated_flop gated_flop}
set split_pins {}
foreach inst $cells {
  set name [get_full_name $inst]
  if {[dict get $class $name] ni $split_classes} continue
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin port_name] ne "CLK" && [get_property $pin direction] ne "internal"} {
      lappend split_pins $pin
    }
  }
  $iterator finish
}

proc read_report {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  return $lines
}

set scope TOP/power_ratios_harness/bench/dut
foreach workload $workloads {
  if {[catch {read_saif -scope $scope $saif_dir/$workload.saif} message] || $message ne "1"} {
    fail "read_saif $saif_dir/$workload.saif: $message"
  }
  report_activity_annotation > $out/$workload.annotation.rpt
  set origins [dict create]
  foreach line [read_report $out/$workload.annotation.rpt] {
    if {![regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
      fail "unparsed line in $out/$workload.annotation.rpt: '$line'"
    }
    dict set origins $origin $count
  }
  if {![dict exists $origins saif] || ![dict exists $origins unannotated] || [dict size $origins] != 2} {
    fail "$workload activity annotation is not from the SAIF alone: $origins"
  }
  if {[dict get $origins unannotated]} {
    fail "$workload: [dict get $origins unannotated] pins have no activity in $saif_dir/$workload.saif"
  }

  # Groups of report_power
  report_power -digits 6 > $out/$workload.power.rpt
  set groups [dict create]
  set number {[0-9.]+e[-+][0-9]+}
  foreach line [read_report $out/$workload.power.rpt] {
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\[0-9.\]+%\$" \
           $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    } elseif {![regexp {^(Group\s+Internal\s+Switching\s+Leakage\s+Total|\s+Power\s+Power\s+Power\s+Power \(Watts\)|-+|(\s+[0-9.]+%){3})$} $line]} {
      fail "unparsed line in $out/$workload.power.rpt: '$line'"
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      fail "$workload: report_power has no $group row"
    }
  }

  # Every instance
  set power [dict create]
  set macro_total 0.0
  foreach inst [concat $cells $macros] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    dict set power [get_full_name $inst] [list $internal $switching $leakage]
    if {$inst in $macros} {
      set macro_total [expr {$macro_total + $total}]
    }
  }

  # Clock pins alone
  # Reading an activity after a change would bring every activity up to date
  # again, so all duties are read first.
  set duties [lmap pin $split_pins {lindex [get_property $pin activity] 1}]
  foreach pin $split_pins duty $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set clock_pin [dict create]
  set leakage_shift 0.0
  foreach inst $cells {
    set name [get_full_name $inst]
    if {[dict get $class $name] ni $split_classes} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage
    lassign [dict get $power $name] all_internal all_switching all_leakage
    if {$switching > 1e-15 || $internal > 1.001 * $all_internal + 1e-12} {
      fail "$workload: $name keeps $switching W switching or gains internal power with its data pins still"
    }
    dict set clock_pin $name $internal
    set leakage_shift [expr {$leakage_shift + abs($leakage - $all_leakage)}]
  }
  foreach pin $split_pins {
    sta::unset_power_pin_activity $pin
  }

  # Categories
  set sums [dict create]
  set counts [dict create]
  set leakage_total 0.0
  foreach inst $cells {
    set name [get_full_name $inst]
    lassign [dict get $power $name] internal switching leakage
    set dynamic [expr {$internal + $switching}]
    set leakage_total [expr {$leakage_total + $leakage}]
    set kind [dict get $class $name]
    switch -- $kind {
      root_gate {
        set parts [list full.root_clock [dict get $clock_pin $name] gated.root_output \
          [expr {$dynamic - [dict get $clock_pin $name]}]]
      }
      ungated_flop {
        set parts [list full.ungated_clock [dict get $clock_pin $name] full.ungated_data \
          [expr {$dynamic - [dict get $clock_pin $name]}]]
      }
      gated_flop {
        if {![dict exists $unit $name]} {
          fail "flop $name belongs to no unit"
        }
        set parts [list gated.flop_clock [dict get $clock_pin $name] data.[dict get $unit $name] \
          [expr {$dynamic - [dict get $clock_pin $name]}]]
      }
      full_trunk - full_branch {
        set parts [list full.[string range $kind 5 end] $dynamic]
      }
      gated_buffer - leaf_gate {
        set parts [list gated.$kind $dynamic]
      }
      data {
        set parts [list data.[dict get $unit $name] $dynamic]
      }
      default {
        set parts [list other.$kind $dynamic]
      }
    }
    if {[string match delaybuf_* $name] && $kind in {full_trunk full_branch gated_buffer}} {
      lappend parts of.[lindex $parts 0] $dynamic
    }
    foreach {key watts} $parts {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $watts}]
      dict incr counts $key
    }
    set key [lindex [lsearch -all -inline -not -glob [dict keys $parts] of.*] end]
    dict set sums leakage.$key [expr {([dict exists $sums leakage.$key] ? [dict get $sums leakage.$key] : 0.0) + $leakage}]
    dict set cell_power $name $workload [expr {$dynamic * 1e6}]
  }
  dict set sums leakage $leakage_total

  # Sum checks
  set reported [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] \
    - [lindex [dict get $groups Pad] 3]}]
  set categories $leakage_total
  dict for {key watts} $sums {
    if {[regexp {^(full|gated|data|other)\.} $key]} {
      set categories [expr {$categories + $watts}]
    }
  }
  if {$reported <= 0 || abs($categories - $reported) > 0.01 * $reported} {
    fail [format "%s: categories add up to %.4f mW, report_power gives %.4f mW for the standard cells" \
      $workload [expr {$categories * 1e3}] [expr {$reported * 1e3}]]
  }
  set macro_reported [lindex [dict get $groups Macro] 3]
  if {abs($macro_total - $macro_reported) > 0.01 * $macro_reported + 1e-9} {
    fail "$workload: the SRAMs sum to $macro_total W, the Macro row is $macro_reported W"
  }
  if {$leakage_shift > 0.01 * $leakage_total} {
    fail "$workload: the clock-pin pass moved leakage by $leakage_shift W"
  }
  dict set results $workload [dict create sums $sums counts $counts groups $groups cells $categories \
    reported $reported macro $macro_reported]
}

# REPORT
proc mw {watts} {
  return [format %.3f [expr {abs($watts) < 5e-7 ? 0.0 : $watts * 1e3}]]
}

proc value {workload key} {
  upvar results results
  set sums [dict get $results $workload sums]
  return [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
}

proc sum_of {workload pattern} {
  upvar results results
  set total 0.0
  dict for {key watts} [dict get $results $workload sums] {
    if {[string match $pattern $key]} {
      set total [expr {$total + $watts}]
    }
  }
  return $total
}

set titles {workload "fine scan" hover "hover search" coarse "coarse search"}
set limits {hover 40.0 coarse 15.0}
set handle [open $out/power_split.txt w]
puts $handle "netlist     $netlist"
puts $handle "parasitics  $spef"
puts $handle "activity    $saif_dir/{[join $workloads ,]}.saif"
puts $handle "corner      typical, 1.20 V, 25 C (sg13g2_stdcell_${corner}.lib, SRAMs from their own ${corner} models),\
  propagated clocks"
puts $handle ""
puts $handle "POWER BY WORKLOAD (mW)"
puts $handle [format "%-14s %8s %8s %8s %8s %8s %8s %10s" workload total SRAMs cells "clock" rest leakage "cells/fine"]
set fine [dict get $results workload cells]
foreach workload $workloads {
  set clock [expr {[sum_of $workload full.*] + [sum_of $workload gated.*] - [value $workload full.ungated_data]}]
  set cells_watts [dict get $results $workload cells]
  set leakage [value $workload leakage]
  set rest [expr {$cells_watts - $clock - $leakage}]
  set ratio [expr {100.0 * $cells_watts / $fine}]
  set verdict ""
  if {[dict exists $limits $workload]} {
    set limit [dict get $limits $workload]
    set verdict [format " (at most %.0f%%, %s)" $limit [expr {$ratio <= $limit ? "met" : "MISS"}]]
  }
  puts $handle [format "%-14s %8s %8s %8s %8s %8s %8s %9.1f%%%s" [dict get $titles $workload] \
    [mw [expr {$cells_watts + [dict get $results $workload macro]}]] [mw [dict get $results $workload macro]] \
    [mw $cells_watts] [mw $clock] [mw $rest] [format %.4f [expr {$leakage * 1e3}]] $ratio $verdict]
}
puts $handle ""
puts $handle "Clock is the dynamic power of the traced clock network: tree buffers, clock gates and the clock pins"
puts $handle "of every flop. Rest is every other dynamic power of the standard cells, leakage is theirs alone."
puts $handle "The SRAM figures include their leakage."

# Category table
set rows {
  "1 full-rate clock" {}
  "  trunk buffers above the root gates" full.trunk
  "    of which delay buffers (delaybuf_*)" of.full.trunk
  "  root gates, clock pins" full.root_clock
  "  branch buffers to ungated flops and taps" full.branch
  "    of which delay buffers (delaybuf_*)" of.full.branch
  "  ungated flops, clock pins" full.ungated_clock
  "  ungated flops, data" full.ungated_data
  "2 gated clock branches" {}
  "  root gates, latch and gated output" gated.root_output
  "  buffers below the gates" gated.gated_buffer
  "    of which delay buffers (delaybuf_*)" of.gated.gated_buffer
  "  leaf gates" gated.leaf_gate
  "  gated flops, clock pins" gated.flop_clock
  "3 data logic" {}
}
foreach name $units {
  lappend rows "  $name" data.$name
}
lappend rows "  hold buffers" other.hold "  repair buffers" other.repair "  port buffers" other.port \
  "  reset and test-enable trees" other.tree "  antenna diodes" other.antenna "  spare cells" other.spare "  unattributed" other.unattributed \
  "4 leakage, all standard cells" leakage
set coarse_cells [dict get $results coarse cells]
puts $handle ""
puts $handle "STANDARD CELLS BY CATEGORY (dynamic mW, leakage uW)"
puts $handle [format "%-44s %6s %9s %9s %9s %7s %9s" category cells fine hover coarse "coarse%" "leak uW"]
foreach {title key} $rows {
  if {$key eq ""} {
    set prefix [dict get {1 full 2 gated 3 data} [string index $title 0]]
    set line [format "%-44s %6s" $title ""]
    foreach workload $workloads {
      set watts [sum_of $workload $prefix.*]
      if {$prefix eq "data"} {
        set watts [expr {$watts + [sum_of $workload other.*]}]
      }
      append line [format " %9s" [mw $watts]]
    }
    if {$prefix eq "data"} {
      set share [expr {[sum_of coarse data.*] + [sum_of coarse other.*]}]
    } else {
      set share [sum_of coarse $prefix.*]
    }
    puts $handle [format "%s %6.1f%%" $line [expr {100.0 * $share / $coarse_cells}]]
    continue
  }
  set count [expr {[dict exists $results coarse counts $key] ? [dict get $results coarse counts $key] : ""}]
  set line [format "%-44s %6s" $title $count]
  foreach workload $workloads {
    append line [format " %9s" [mw [value $workload $key]]]
  }
  if {$key eq "leakage"} {
    set leakage [format %9.2f [expr {[value coarse leakage] * 1e6}]]
  } elseif {[dict exists $results coarse sums leakage.$key]} {
    set leakage [format %9.2f [expr {[value coarse leakage.$key] * 1e6}]]
  } else {
    set leakage [format %9s ""]
  }
  set share [expr {100.0 * [value coarse $key] / $coarse_cells}]
  puts $handle [format "%s %6.1f%% %s" $line [expr {abs($share) < 0.05 ? 0.0 : $share}] $leakage]
}
set line [format "%-44s %6d" "standard cells, sum of categories" [llength $cells]]
foreach workload $workloads {
  append line [format " %9s" [mw [dict get $results $workload cells]]]
}
puts $handle $line
set line [format "%-44s %6s" "standard cells, report_power" ""]
foreach workload $workloads {
  append line [format " %9s" [mw [dict get $results $workload reported]]]
}
puts $handle $line
puts $handle ""
puts $handle "Leakage by category is listed beside its row and counted once, in row 4. A root gate or flop is"
puts $handle "split at its clock pin: its clock-pin internal power is taken with every other pin of the cell"
puts $handle "held still at its own duty, and the rest of its dynamic power and its leakage go to the other row."
puts $handle "Rows that start with \"of which\" are part of the row above and are not added again."

# Classes
set class_counts [dict create]
dict for {name kind} $class {
  if {$kind ne "macro"} {
    dict incr class_counts $kind
  }
}
puts $handle ""
puts $handle "CLASSES (cell by cell in cell_classes.txt)"
foreach kind [lsort [dict keys $class_counts]] {
  puts $handle [format "  %-14s %6d" $kind [dict get $class_counts $kind]]
}
set delay_buffers 0
dict for {name kind} $class {
  if {[string match delaybuf_* $name] && $kind in {full_trunk full_branch}} {
    incr delay_buffers
  }
}
puts $handle "  latency-balancing delay buffers of the tree builder (delaybuf_*) on full-rate nets: $delay_buffers"
puts $handle "  SRAM clock pins reached by the trace: $sram_clock_pins"
close $handle

set handle [open $out/cell_classes.txt w]
puts $handle "Dynamic power of each cell in uW, before the split at the clock pin."
puts $handle [format "%-60s %-22s %-14s %-14s %9s %9s %9s  %s" cell master class unit fine hover coarse "how classed"]
foreach inst $cells {
  set name [get_full_name $inst]
  set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "-"}]
  set how [expr {[dict exists $reason $name] ? [dict get $reason $name] : "-"}]
  set watts [lmap workload $workloads {format %.3f [dict get $cell_power $name $workload]}]
  puts $handle [format "%-60s %-22s %-14s %-14s %9s %9s %9s  %s" $name [[$inst liberty_cell] name] \
    [dict get $class $name] $owner {*}$watts $how]
}
close $handle

puts [join [read_report $out/power_split.txt] "\n"]
puts "power-split: PASS"
