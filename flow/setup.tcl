# Thread count is pinned so that runs repeat.
set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_out $::env(FLOW_OUT)
set reports $flow_out/reports
file mkdir $reports

set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set corner slow_1p08V_125C

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 (Metal1 carries cell pins and rails), and
# the supplies reach TopMetal1. TopMetal2 belongs to the chip top.
set signal_layers Metal2-Metal5

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# VIEWS
proc read_physical_views {} {
  global platform sram_dir macro_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc read_timing_views {} {
  global platform sram_dir macro_masters corner
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$corner.lib
  }
}

# Repair keeps to the cells that synthesis may use: the latch clock gates are
# only instantiated, and the double-drive reset flop has no scan twin.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc load_stage {stage} {
  global flow_out dont_use_cells
  read_db $flow_out/$stage.odb
  read_timing_views
  set_dont_use $dont_use_cells
}

# CONSTRAINTS AND CHECKS
# The SDC is read with its warnings captured: any object that it names and the
# design lacks stops the flow.
proc read_constraints {mode} {
  global flow_out
  set ::env(SIGNOFF_MODE) $mode
  utl::redirectStringBegin
  set failed [catch {read_sdc [file normalize $::env(SDC_FILE)]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fail "reading the SDC in mode $mode: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched} {
    fail "the SDC names $unmatched objects that the design lacks (mode $mode)"
  }
}

proc check_constrained {stage} {
  global reports
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set handle [open $reports/${stage}_check_setup.txt w]
  puts -nonewline $handle $log
  close $handle

  # Spare flops have their clocks tied low until an ECO uses them, so their
  # pins are set apart by name. A warning passes only when every pin that it
  # lists is a spare's; one that lists no pins fails.
  set blocks {}
  foreach line [split $log "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+(\S+)$} $line -> pin] && [llength $blocks]} {
      set last [lindex $blocks end]
      lset blocks end [list [lindex $last 0] [concat [lindex $last 1] [list $pin]]]
    } else {
      lappend blocks [list $line {}]
    }
  }
  set failures {}
  set spares 0
  foreach entry $blocks {
    lassign $entry header pins
    set others [lmap pin $pins {expr {[string match spare_* $pin] ? [continue] : $pin}}]
    incr spares [expr {[llength $pins] - [llength $others]}]
    if {![llength $pins] || [llength $others]} {
      lappend failures "$header [lrange $others 0 4]"
    }
  }
  set summary "spare pins set apart: $spares"
  set handle [open $reports/${stage}_check_setup.txt a]
  puts $handle $summary
  close $handle
  puts $summary
  if {[llength $failures]} {
    puts [join $failures "\n"]
    fail "check_setup is not clean at $stage (see reports/${stage}_check_setup.txt)"
  }
}

# PARASITICS
# Sign-off extracts with the kit's rules and times the slow corner with
# capacitance 1.12 times that extraction and the fast corner with 0.88 times
# it, so the flow's estimates and its extracted SPEF take the same scales.
set capacitance_scale {slow 1.12 fast 0.88}

# Long nets on Metal3 to Metal5 read 30 to 60% more capacitance once
# extracted than the platform's per-layer figures give on global routes
# (run e3: 0.254 pF against 0.331, 0.243 against 0.381), most of them over
# the SRAMs' Metal4 obstructions and beside the Metal5 straps. Global-route
# estimates take 1.4 times those figures on these layers, so that repair
# there sees the routed load. A session with one corner is a slow-corner one.
proc set_parasitics_model {} {
  global platform signal_layers capacitance_scale
  source $platform/setRC.tcl
  set corners [expr {[info exists ::corner_views] && [llength [sta::scenes]] > 1 ? {slow fast} : {}}]
  foreach name [expr {[llength $corners] ? $corners : {{}}}] {
    set scale [dict get $capacitance_scale [expr {$name eq {} ? "slow" : $name}]]
    set option [expr {$name eq {} ? {} : [list -corner $name]}]
    foreach {layer resistance capacitance} {
      Metal2 2.53519E-03 1.69121E-04
      Metal3 1.54329E-03 2.55965E-04
      Metal4 6.31424E-04 2.33036E-04
      Metal5 6.84051E-04 1.20040E-04
    } {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}] {*}$option
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.73072E-04}] {*}$option
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {$scale * 1.44812E-04}] {*}$option
  }
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# The extracted SPEF of one database, and beside it the copies with each
# corner's capacitance scale in the SPEF's own unit line.
proc write_corner_spefs {spef} {
  global capacitance_scale
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line -indices {^\*C_UNIT 1 PF$} $text span]} {
    fail "$spef has no *C_UNIT 1 PF line"
  }
  dict for {name scale} $capacitance_scale {
    set handle [open [file rootname $spef]_$name.spef w]
    puts -nonewline $handle [string replace $text {*}$span "*C_UNIT $scale PF"]
    close $handle
  }
}

# Every macro must lie inside the core, on the manufacturing grid, fixed in
# place and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        fail "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# Cells added since the grid was built join the supplies by the stored global
# connections; every supply pin must then be on a net.
proc check_supplies {} {
  global_connect
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins]} {
    fail "[llength $open_pins] supply pins are unconnected, first [lindex $open_pins 0]"
  }
}

proc check_grid {} {
  global reports
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
      fail "check_power_grid on $net: $message"
    }
  }
}

proc save_stage {stage} {
  global flow_out
  check_spares $stage
  write_db $flow_out/$stage.odb
}

# SPARE CELLS
# Every cell named spare_* is a spare of the metal-only ECO path. The spares
# stage records how many of each master it placed, and every later stage
# must still hold each of them, unmoved and of its master, before it saves.
proc spare_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict set census [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $census
}

proc record_spares {} {
  odb::dbStringProperty_create [ord::get_db_block] spare_cells [spare_census]
}

proc check_spares {stage} {
  set recorded [odb::dbStringProperty_find [ord::get_db_block] spare_cells]
  if {$recorded eq "NULL"} return
  set expected [$recorded getValue]
  set found [spare_census]
  set missing {}
  set changed {}
  dict for {name entry} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $entry} {
      lappend changed $name
    }
  }
  if {[llength $missing] || [llength $changed] || [dict size $found] != [dict size $expected]} {
    fail "spare cells at $stage: [llength $missing] missing ([lrange $missing 0 4]),\
      [llength $changed] moved or resized ([lrange $changed 0 4]), [dict size $found] of [dict size $expected] present"
  }
  puts "spare cells at $stage: all [dict size $expected] in place"
}

# NET NAMES
# The fanout trees give each buffer and its output net one name, and Verilog
# readers reject a wire and a cell of the same name, so such nets are renamed
# before a netlist is written.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
  return $renamed
}
