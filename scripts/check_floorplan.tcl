set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set misses 0
proc miss {message} {
  incr ::misses
  puts "MISS: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

# TARGETS
# The floorplan of the specification: outline, utilization, macro rows and
# orientations, keep-outs, pin edges, routing layers and scan chains.
set target_utilization 53.0
set utilization_band 1.0
set target_aspect 1.7
set aspect_band 0.02
set min_pin_halo 10.0
set min_side_halo 3.78
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set forbidden_layer TopMetal2
set macro_plan {
  RE0  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane0*state_re*} S MX
  IM0  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane0*state_im*} S MX
  DL0  RM_IHPSG13_1P_256x48_c2_bm_bist {*delay0*}   L MX
  SB_B RM_IHPSG13_1P_256x64_c2_bm_bist {*sb_b*}     L MX
  DL1  RM_IHPSG13_1P_256x48_c2_bm_bist {*delay1*}   U R0
  SB_S RM_IHPSG13_1P_256x64_c2_bm_bist {*sb_s*}     U R0
  RE1  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane1*state_re*} N R0
  IM1  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane1*state_im*} N R0
}

# DESIGN
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master [lsort -unique [lmap {role master pattern row orientation} $macro_plan {set master}]] {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_band} {
  miss [format "core aspect ratio %.3f, target %.2f (long side west to east)" $aspect $target_aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# UTILIZATION
# At the floorplan stage the starting utilization counts the synthesized cells,
# as synthesis reported them, and the macros over the core.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "      utilization now %.2f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$stage eq "floorplan"} {
  set report $flow_out/reports/synth_cells.txt
  if {![file exists $report]} {
    miss "no synthesis report $report for the starting utilization"
  } else {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {standard cell area\s+([0-9.]+)} $text -> synth_area]} {
      miss "the synthesis report gives no standard cell area"
    } else {
      set start [expr {100 * ($synth_area + $macro_area) / $core_area}]
      if {abs($start - $target_utilization) > $utilization_band} {
        miss [format "starting utilization %.2f%%, target %.0f%% +- %.0f" $start $target_utilization $utilization_band]
      } else {
        pass [format "starting utilization %.2f%%" $start]
      }
    }
  }
}

# MACROS
set rows {}
foreach {role master_name pattern row orientation} $macro_plan {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match -nocase $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    miss "macro $role: [llength $matches] instances of $master_name match $pattern"
    continue
  }
  set inst [lindex $matches 0]
  set macro($role) $inst
  set box [$inst getBBox]
  set place($role) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict lappend rows $row $role
  if {[$inst getOrient] ne $orientation} {
    miss "macro $role ([$inst getName]) has orientation [$inst getOrient], the plan gives $orientation"
  } else {
    pass "macro $role orientation $orientation"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    miss "macro $role is [$inst getPlacementStatus], not fixed"
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 8} {
  miss "$macro_count macros, the plan has 8"
}

proc edge {role side} {
  lassign $::place($role) x0 y0 x1 y1
  return [dict get [dict create west $x0 south $y0 east $x1 north $y1] $side]
}

if {[array size macro] == 8} {
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set site 0.48

  # Rows south to north, each row's macros west to east.
  foreach {role expected} [list RE0 $core_y0 IM0 $core_y0] {
    if {abs([edge $role south] - $expected) > 0.01} {
      miss "macro $role is not on the south core edge"
    }
  }
  foreach role {RE1 IM1} {
    if {abs([edge $role north] - $core_y1) > 0.01} {
      miss "macro $role is not on the north core edge"
    }
  }
  foreach role {DL0 DL1} {
    if {abs([edge $role west] - $core_x0) > 0.01} {
      miss "macro $role is not on the west core edge"
    }
  }
  # The SB macros keep a 20 um routing channel to the east core edge.
  foreach role {SB_B SB_S} {
    set gap [expr {$core_x1 - [edge $role east]}]
    if {$gap < 20.0 - 0.01 || $gap > 20.0 + $site} {
      miss [format "macro %s lies %.2f um from the east core edge, the plan gives 20 um" $role $gap]
    }
  }
  foreach {lower upper} {RE0 DL0 IM0 SB_B DL0 DL1 SB_B SB_S DL1 RE1 SB_S IM1} {
    if {[edge $lower north] >= [edge $upper south]} {
      miss "macro $lower does not lie south of $upper"
    }
  }
  foreach {west east} {RE0 IM0 DL0 SB_B DL1 SB_S RE1 IM1} {
    if {[edge $west east] >= [edge $east west]} {
      miss "macro $west does not lie west of $east"
    }
  }
  foreach {a b} {DL0 SB_B DL1 SB_S} {
    if {abs([edge $a south] - [edge $b south]) > 0.01} {
      miss "macros $a and $b are not in one row"
    }
  }

  # KEEP-OUTS
  # Each macro's halo is a hard placement blockage, deepest on its pin side,
  # and no cell lies in it.
  foreach {role master_name pattern row orientation} $macro_plan {
    lassign $place($role) x0 y0 x1 y1
    set want_south [expr {$orientation eq "R0" ? $min_pin_halo : $min_side_halo}]
    set want_north [expr {$orientation eq "MX" ? $min_pin_halo : $min_side_halo}]
    set halo [list [expr {max($core_x0, $x0 - $min_side_halo)}] [expr {max($core_y0, $y0 - $want_south)}] \
                   [expr {min($core_x1, $x1 + $min_side_halo)}] [expr {min($core_y1, $y1 + $want_north)}]]
    lassign $halo hx0 hy0 hx1 hy1
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      if {[um [$box xMin]] <= $hx0 + 0.005 && [um [$box yMin]] <= $hy0 + 0.005 \
          && [um [$box xMax]] >= $hx1 - 0.005 && [um [$box yMax]] >= $hy1 - 0.005} {
        set covered 1
      }
    }
    if {!$covered} {
      miss [format "macro %s has no hard blockage over its halo (%.2f %.2f %.2f %.2f)" $role {*}$halo]
    } else {
      pass "macro $role halo covered"
    }
    # Global placement may still overlap the blockages; legal placement may
    # not, and neither may the spare cells placed after it.
    if {$stage ni {place spares}} continue
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[um [$box xMax]] > $hx0 && [um [$box xMin]] < $hx1 && [um [$box yMax]] > $hy0 && [um [$box yMin]] < $hy1} {
        incr intruders
      }
    }
    if {$intruders} {
      miss "$intruders cells lie in the halo of macro $role"
    }
  }

  # PINS
  # fe_ on the west edge of the middle channel, mcu_ on its east edge, s_axi_
  # above the north-east corner, core_clk and core_rst_n below the gap
  # between RE0 and IM0, and the other clock, reset and scan pins at the
  # south-east corner.
  set channel_y0 [expr {max([edge DL0 north], [edge SB_B north])}]
  set channel_y1 [expr {min([edge DL1 south], [edge SB_S south])}]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set pin_misses 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      miss "port $name has no pin"
      incr pin_misses
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    switch -glob -- $name {
      fe_* { set ok [expr {$west && $y > $channel_y0 && $y < $channel_y1}] ; set where "west edge of the middle channel" }
      mcu_* { set ok [expr {$east && $y > $channel_y0 && $y < $channel_y1}] ; set where "east edge of the middle channel" }
      s_axi_* { set ok [expr {$north && $x > [edge IM1 east]}] ; set where "north edge above the north-east corner" }
      core_clk - core_rst_n {
        set ok [expr {$south && $x > [edge RE0 east] && $x < [edge IM0 west]}]
        set where "south edge below the gap between RE0 and IM0"
      }
      default { set ok [expr {$south && $x > [edge IM0 east]}] ; set where "south edge at the south-east corner" }
    }
    if {!$ok} {
      miss [format "port %s at (%.2f, %.2f) is not on the %s" $name $x $y $where]
      incr pin_misses
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
      miss "port $name is on $layer, above $top_signal_layer"
      incr pin_misses
    }
  }
  if {!$pin_misses} {
    pass "every signal port on its edge"
  }
}

# ROUTING LAYERS
# Signals route on Metal1 to Metal5, supplies reach TopMetal1 and leave
# TopMetal2 alone.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
proc check_layer_range {what low high} {
  set low_layer [$::tech findLayer $low]
  set high_layer [$::tech findLayer $high]
  if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
    miss "$what: unknown layers $low to $high"
  } elseif {[$low_layer getRoutingLevel] < 1 || [$high_layer getRoutingLevel] > $::top_level} {
    miss "$what: signals on $low to $high, allowed Metal1 to $::top_signal_layer"
  } else {
    pass "$what: signals on $low to $high"
  }
}

set handle [open [file dirname [info script]]/../flow/setup.tcl]
set setup_text [read $handle]
close $handle
if {![regexp -line {^set signal_layers (\S+)-(\S+)} $setup_text -> low high]} {
  miss "the flow sets no signal routing layers"
} else {
  check_layer_range "flow settings" $low $high
}
if {[$block getMaxRoutingLayer] > 0} {
  check_layer_range "database" [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
} elseif {[file extension $design] ne ".def"} {
  miss "the database has no signal routing layers"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$stage ne "floorplan"} {
      miss "supply net $net_name is missing"
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $forbidden_layer} {
        miss "supply net $net_name has a shape on $forbidden_layer"
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$stage ne "floorplan" && $pin_layers ne [list $supply_pin_layer]} {
    miss "supply pins of $net_name are on {$pin_layers}, the plan gives $supply_pin_layer"
  }
}

# SCAN CHAINS
# Once stitched, chain k runs from scan_in[k] to scan_out[k] through the scan
# data pins. Chains 0 to 6 hold the core_clk flops, balanced within one flop,
# and chain 7 the axi_clk flops. Every scan flop is on one chain, and no chain
# ends on a synchronizer's first stage.
proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Spare flops join no chain until a metal-only change uses one, and are set
# apart by their name alone.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && ![is_spare $inst]}]
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength [input_pins $gate]] == 1} {
      set net [[lindex [input_pins $gate] 0] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [is_scan_flop $driver] || [llength [input_pins $driver]] != 1} {
      return $driver
    }
    set net [[lindex [input_pins $driver] 0] getNet]
  }
  return NULL
}

# The next scan flop (or port) that a net feeds through buffers.
proc scan_successor {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [list flop $inst]
      } elseif {![is_scan_flop $inst] && [llength [input_pins $inst]] == 1 \
          && ![string match *tie* [[$inst getMaster] getName]]} {
        lappend next [list buffer $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next [list port [$bterm getName]]
      }
    }
    set chain_steps [lsearch -all -inline -index 0 $next flop]
    set ends [lsearch -all -inline -index 0 $next port]
    set buffers [lsearch -all -inline -index 0 $next buffer]
    if {[llength $chain_steps] + [llength $ends] == 1} {
      return [lindex [concat $chain_steps $ends] 0]
    }
    if {[llength $chain_steps] + [llength $ends] > 1} {
      return [list fork {}]
    }
    set found {}
    foreach entry $buffers {
      set inst [lindex $entry 1]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set candidate [scan_successor [$iterm getNet]]
          if {[lindex $candidate 0] ne "none"} {
            lappend found $candidate
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    return [list [expr {[llength $found] ? "fork" : "none"}] {}]
  }
  return [list none {}]
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  if {$stage eq "floorplan"} {
    pass "[llength $scan_flops] scan flops, chains not stitched yet"
  } else {
    miss "[llength $scan_flops] scan flops and no chain stitched"
  }
} else {
  set seen {}
  set lengths {}
  for {set k 0} {$k < 8} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      miss "scan_in\[$k\] drives nothing"
      continue
    }
    set want_clock [expr {$k < 7 ? "core_clk" : "axi_clk"}]
    set step [scan_successor [$in_port getNet]]
    set length 0
    set last NULL
    set broken 0
    while {[lindex $step 0] eq "flop"} {
      set inst [lindex $step 1]
      if {[dict exists $seen $inst]} {
        miss "chain $k reaches [$inst getName] a second time"
        set broken 1
        break
      }
      dict set seen $inst $k
      incr length
      set clock [clock_source $inst]
      if {$clock ne $want_clock} {
        miss "chain $k holds [$inst getName], clocked by $clock"
        set broken 1
      }
      set last $inst
      set step [scan_successor [[$inst findITerm Q] getNet]]
    }
    if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$k\]"} {
      miss "chain $k does not end at scan_out\[$k\] ([lindex $step 0] [lindex $step 1])"
      continue
    }
    if {$last ne "NULL"} {
      set source [data_source [$last findITerm D]]
      if {$source eq "port" || ($source ne "NULL" && [is_scan_flop $source] && [clock_source $source] ne [clock_source $last])} {
        miss "chain $k ends on [$last getName], the first stage of a synchronizer"
        set broken 1
      }
    }
    lappend lengths $length
    if {!$broken} {
      pass "chain $k on $want_clock, $length flops"
    }
  }
  if {[llength $lengths] == 8} {
    set core_lengths [lrange $lengths 0 6]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
      miss "core chains are not balanced: $core_lengths"
    }
  }
  set unchained [expr {[llength $scan_flops] - [dict size $seen]}]
  if {$unchained} {
    miss "$unchained scan flops are on no chain"
  }
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [$inst findITerm SCD] ne "NULL"} {
      incr spare_flops
    }
  }
  pass "[llength $scan_flops] scan flops, $spare_flops spare flops set apart"
}

# VERDICT
if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses ($stage, $design)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED ($stage, $design)"
exit 0
