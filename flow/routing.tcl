set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GLOBAL ROUTING LAYERS
# Metal2 is kept mostly for pin access beside the cells, which shortens
# detailed routing on this kit at this size. Signals route on Metal2 to
# Metal5 globally, and the detailed router may add Metal1 pin access.
# The lane 1 channel beside the north-east corner of SB_S is the tightest
# spot: it overflowed by three Metal5 tracks at 0.15 on Metal5, and by eight
# tracks on Metal3 to Metal5 at 0.5, 0.15 and 0.1 once the reset and scan
# enable trees were added.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.05
}

# Global routing runs with its log captured, so that its overflow can be read
# and a congested result stops the stage.
proc routed_globally {stage args} {
  global reports
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set handle [open $reports/${stage}_global_route.txt w]
  puts -nonewline $handle $log
  close $handle
  if {$failed} {
    save_stage ${stage}_failed
    fail "global routing at $stage: $message"
  }
  set overflow 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow} {
    save_stage ${stage}_failed
    fail "global routing at $stage left an overflow of $overflow"
  }
}

proc legalize {stage} {
  global reports
  detailed_placement
  utl::redirectStringBegin
  set failed [catch {check_placement -verbose -report_file_name $reports/${stage}_check_placement.rpt} message]
  puts -nonewline [utl::redirectStringEnd]
  if {$failed} {
    fail "check_placement at $stage: $message"
  }
}

# ANTENNA REPAIR
# A diode may not join a dont_touch net (ODB-0373), so the test-enable tree's
# nets are free while diodes go in, and held again after.
proc repair_antennas_free {args} {
  global diode
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas $diode {*}$args
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# DETAILED ROUTE
# A net that still breaks the antenna rule after routing gets a diode in a
# gap that the fill gives up, and the router then mends the touched nets.
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $flow_out/route_maze.log \
  -drc_report_iter_step 10 -verbose 1]

proc route_in_detail {stage} {
  global route_args reports diode fill_cells
  detailed_route {*}$route_args
  set round 0
  while {$round < 3} {
    utl::redirectStringBegin
    check_antennas -report_file $reports/${stage}_antennas_$round.rpt
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {![regexp {Found (\d+) net violations} $log -> nets] || $nets == 0} break
    remove_fillers
    repair_antennas_free -iterations 1 -ratio_margin 30
    legalize ${stage}_antennas_$round
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
    incr round
  }
  return $round
}

# Router and antenna figures of a routed stage, and a stop on any open net.
proc routing_summary {stage args} {
  global reports
  set violations [drt::detailed_route_num_drvs]
  utl::redirectStringBegin
  check_antennas -report_file $reports/${stage}_antennas.rpt
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![design_is_routed]} {
    fail "the design has unrouted nets at $stage"
  }
  set handle [open $reports/${stage}_summary.txt w]
  puts $handle "router violations $violations"
  foreach line $args {
    puts $handle $line
  }
  puts $handle [string trim $log]
  close $handle
  puts [read [open $reports/${stage}_summary.txt]]
}

# A net whose slew or load still misses on routed parasitics, most often one
# that detours around an SRAM, gets a strong buffer beside its driver. The
# resizer buffers on its own wire estimate, which does not see the detour.
proc buffer_weak_drivers {stage} {
  global reports
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::redirectStringEnd]
  set weak {}
  foreach line [split $log "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [sta::Pin_net $pin] eq "NULL"} continue
    set net [sta::sta_to_db_net [sta::Pin_net $pin]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_buf_16"} {
        dict set weak [$net getName] $iterm
      }
    }
  }
  set index 0
  dict for {name driver} $weak {
    while {[$block findInst slew_buffer_$index] ne "NULL"} {
      incr index
    }
    lassign [$driver getAvgXY] found x y
    buffer_net [$driver getNet] sg13g2_buf_8 slew_buffer_$index $x $y
  }
  set handle [open $reports/${stage}_slew_buffers.txt w]
  puts $handle "strong buffers beside the drivers of [dict size $weak] nets that miss slew or load"
  close $handle
  puts "slew buffers at $stage: [dict size $weak]"
}

# SERIES REBUFFERS
# The setup repair strings rebuffer cells in series on side paths, most of
# them on the reset trees, where each isolates nothing: on r32, 102
# rebuffers drove one buffer and nothing else, and five buf_16 in a row
# carried the AXI reset 0.6 ns to u_axi.axi_address[10]. Before each routed
# repair, every rebuffer whose only load is another buffer goes; the nets
# that it joined lose their wires, so that the router draws them again.
proc remove_series_rebuffers {report} {
  set block [ord::get_db_block]
  set names {}
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1} continue
    set load [[lindex $sinks 0] getInst]
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    lappend names [$inst getName]
    lappend loads [$load getName]
  }
  set handle [open $report w]
  puts $handle "rebuffers whose only load is another buffer: [llength $names]"
  foreach name $names load $loads {
    puts $handle "$name -> $load"
  }
  close $handle
  # By hand in the database: the resizer's remove_buffers stops with GRT-0703
  # on a routed net during an incremental global route (trial t21).
  set rerouted {}
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set sink [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    $sink disconnect
    $sink connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set rerouted [$input getName] 1
  }
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "removed [llength $names] series rebuffers"
}
