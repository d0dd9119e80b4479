source [file dirname [info script]]/setup.tcl

read_physical_views
read_timing_views
read_verilog $flow_out/synth.v
link_design emr_demod
set_dont_use $dont_use_cells

# The synthesized netlist must be fully constrained before its flops become
# scan flops, whose scan pins stay open until the chains are stitched.
read_constraints func
check_constrained synth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# TIE CELLS AND ABC BUFFERS
# Each constant input gets a tie cell of its own, before any buffer goes, and
# the synthesis buffers are removed, so repair_design buffers placed cells.
# The new tie cells stand at their loads' places, which are not chosen yet,
# so they are left unplaced for the placer. The version field's tie cells
# stay as synthesis named them, one a bit, since a metal-only change re-ties
# them by name. They are held only through the tie repair, since the supply
# connection skips a dont_touch cell.
set version_ties [get_cells -quiet {u_version.g_bit*}]
if {[llength $version_ties] != 8} {
  fail "found [llength $version_ties] version tie cells, expected 8"
}
set_dont_touch $version_ties
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]
unset_dont_touch $version_ties
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}
remove_buffers

# MACROS BY ROLE
# Each role is found by its master and by its instance name, as the RTL
# names the wrappers.
set roles {
  RE0  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane0*state_re*}
  IM0  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane0*state_im*}
  DL0  RM_IHPSG13_1P_256x48_c2_bm_bist {*delay0*}
  SB_B RM_IHPSG13_1P_256x64_c2_bm_bist {*sb_b*}
  DL1  RM_IHPSG13_1P_256x48_c2_bm_bist {*delay1*}
  SB_S RM_IHPSG13_1P_256x64_c2_bm_bist {*sb_s*}
  RE1  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane1*state_re*}
  IM1  RM_IHPSG13_2P_256x32_c2_bm_bist {*lane1*state_im*}
}
set found {}
foreach {role master_name pattern} $roles {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match -nocase $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "macro $role: [llength $matches] instances of $master_name match $pattern"
  }
  set macro($role) [lindex $matches 0]
  lappend found [lindex $matches 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $found} {
    fail "macro [$inst getName] has no role in the floorplan"
  }
}

proc macro_width {role} {
  return [microns [[$::macro($role) getMaster] getWidth]]
}

proc macro_height {role} {
  return [microns [[$::macro($role) getMaster] getHeight]]
}

proc signal_pins {role} {
  set count 0
  foreach mterm [[$::macro($role) getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# HALOS
# Every macro has its pins on one long edge, on Metal2. The pin-side halo
# gives each pin of the densest 50 um of that edge its own Metal3 track to
# turn on, rounded up to whole rows. The other sides keep one row clear.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set metal3_pitch [microns [[$tech findLayer Metal3] getPitch]]

set densest 0
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set bins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    dict incr bins [expr {int([microns [$box xMin]] / 50)}]
  }
  foreach count [dict values $bins] {
    set densest [expr {max($densest, $count)}]
  }
}
set pin_halo [snap [expr {$densest * $metal3_pitch}] $row_height]
set side_halo $row_height
puts "halo: $pin_halo um on the pin side ($densest pins in 50 um), $side_halo um elsewhere"

# CORE AND DIE
# The outline was fixed at RTL freeze and is read from the specification's
# table, so that a changed netlist cannot move it. The netlist must still fit
# at the starting utilization, within the floorplan check's band of 1%.
set specification [file join [file dirname [info script]] .. doc specification.rst]
set handle [open $specification]
set text [read $handle]
close $handle
if {![regexp -line {^die\s+([0-9.]+) x ([0-9.]+) um} $text -> die_width die_height]} {
  fail "no die size in the RTL freeze table of $specification"
}
if {![regexp -line {^core\s+([0-9.]+) x ([0-9.]+) um at \(([0-9.]+), ([0-9.]+)\)} $text -> \
  core_width core_height core_x0 core_y0]} {
  fail "no core size and origin in the RTL freeze table of $specification"
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, starting utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area $utilization]
if {$utilization > 54.0} {
  fail [format "the netlist needs %.2f%% of the frozen core, over 54%%" $utilization]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 follow the cells' own grid (0.48 um columns, 0.42 um rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_parasitics_model

# MACRO ROWS
# South to north: S (RE0, IM0), L (DL0, SB_B), U (DL1, SB_S), N (RE1, IM1).
# S and L are mirrored so that their pins face north, U and N face south.
# The height left between the rows is shared among the three channels in
# proportion to the pins that face each: the state macros' for the lane
# channels, the delay-line and spectrum macros' and the fe_ and mcu_ ports
# for the middle channel.
set port_pins_middle [llength [get_ports -filter "direction != inout" {fe_* mcu_*}]]
set lane0_pins [expr {[signal_pins RE0] + [signal_pins IM0]}]
set lane1_pins [expr {[signal_pins RE1] + [signal_pins IM1]}]
set middle_pins [expr {[signal_pins DL0] + [signal_pins SB_B] + [signal_pins DL1] + [signal_pins SB_S] + $port_pins_middle}]
set row_heights [expr {max([macro_height RE0], [macro_height IM0]) + max([macro_height DL0], [macro_height SB_B]) \
  + max([macro_height DL1], [macro_height SB_S]) + max([macro_height RE1], [macro_height IM1])}]
set free_height [expr {$core_height - $row_heights}]
set all_pins [expr {$lane0_pins + $middle_pins + $lane1_pins}]
set lane0_channel [expr {$free_height * $lane0_pins / $all_pins}]
set middle_channel [expr {$free_height * $middle_pins / $all_pins}]
puts [format "channels: lane 0 %.1f um (%d pins), middle %.1f um (%d pins), lane 1 %.1f um (%d pins)" \
  $lane0_channel $lane0_pins $middle_channel $middle_pins \
  [expr {$free_height - $lane0_channel - $middle_channel}] $lane1_pins]

set y_s $core_y0
set y_l [expr {$core_y0 + [snap [expr {max([macro_height RE0], [macro_height IM0]) + $lane0_channel}] $row_height]}]
set y_u [expr {$core_y0 + [snap [expr {$y_l - $core_y0 + max([macro_height DL0], [macro_height SB_B]) + $middle_channel}] $row_height]}]
set y_n_re [expr {$core_y1 - [macro_height RE1]}]
set y_n_im [expr {$core_y1 - [macro_height IM1]}]

proc west_x {} {
  return $::core_x0
}

# The SB macros keep a routing channel to the east core edge. Flush with the
# edge, their corners left no track for the nets between the records corner
# and the clock and scan pins at the south-east corner (run r3: 10 overflows).
set east_channel 20.0

proc east_x {role} {
  return [expr {floor(($::core_x1 - $::east_channel - [macro_width $role]) / $::site_width + 1e-9) * $::site_width}]
}

set pair_width [expr {[macro_width RE0] + 2 * $side_halo + [macro_width IM0]}]
set x_pair [expr {$core_x0 + floor(($core_width - $pair_width) / 2 / $site_width) * $site_width}]
set x_im [expr {$x_pair + [snap [expr {[macro_width RE0] + 2 * $side_halo}] $site_width]}]

set placements [list \
  RE0  $x_pair      $y_s    MX \
  IM0  $x_im        $y_s    MX \
  DL0  [west_x]     $y_l    MX \
  SB_B [east_x SB_B] $y_l   MX \
  DL1  [west_x]     $y_u    R0 \
  SB_S [east_x SB_S] $y_u   R0 \
  RE1  $x_pair      $y_n_re R0 \
  IM1  $x_im        $y_n_im R0 \
]
foreach {role x y orientation} $placements {
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($role) setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut under each macro and its side halo, so that no short row piece
# is left without a supply strap, and a hard placement blockage holds the
# deeper pin-side halo free of cells.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
foreach {role x y orientation} $placements {
  set box [$macro($role) getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set south $side_halo
  set north $side_halo
  if {$orientation eq "MX"} {
    set north $pin_halo
  } else {
    set south $pin_halo
  }
  set halo_x0 [expr {max($core_x0, $x0 - $side_halo)}]
  set halo_x1 [expr {min($core_x1, $x1 + $side_halo)}]
  set halo_y0 [expr {max($core_y0, $y0 - $south)}]
  set halo_y1 [expr {min($core_y1, $y1 + $north)}]
  odb::dbBlockage_create $block [to_dbu $halo_x0] [to_dbu $halo_y0] [to_dbu $halo_x1] [to_dbu $halo_y1]
}

# PINS
# fe_ on the west edge of the middle channel, mcu_ on its east edge, s_axi_
# on the north edge above the north-east corner, and axi_clk, axi_rst_n and
# scan on the south edge at the south-east corner. core_clk and core_rst_n
# sit in the middle of the south edge, below the gap between RE0 and IM0:
# the core_clk root gates stand at the clock entry above that gap, where the
# gated branches to the units and the free-running branch to the sequencer
# are shortest (runs/entry_gate_estimate.rst).
set channel_y0 [expr {$y_l + max([macro_height DL0], [macro_height SB_B]) + $pin_halo}]
set channel_y1 [expr {$y_u - $pin_halo}]
set north_x0 [expr {[microns [[$macro(IM1) getBBox] xMax]] + $side_halo}]
set south_x0 [expr {[microns [[$macro(IM0) getBBox] xMax]] + $side_halo}]
set gap_x0 [microns [[$macro(RE0) getBBox] xMax]]
set gap_x1 [microns [[$macro(IM0) getBBox] xMin]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set west_pins [port_names fe_*]
set east_pins [port_names mcu_*]
set north_pins [port_names s_axi_*]
set entry_pins [port_names {core_clk core_rst_n}]
set south_pins [port_names {axi_clk axi_rst_n scan_en scan_mode scan_in* scan_out*}]
set pin_count [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins] + [llength $entry_pins] \
  + [llength $south_pins]}]
if {$pin_count != [llength [get_ports *]]} {
  fail "[expr {[llength [get_ports *]] - $pin_count}] ports have no edge"
}

set_io_pin_constraint -pin_names $west_pins -region left:$channel_y0-$channel_y1
set_io_pin_constraint -pin_names $east_pins -region right:$channel_y0-$channel_y1
set_io_pin_constraint -pin_names $north_pins -region top:$north_x0-$core_x1
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x0-$core_x1
set_io_pin_constraint -pin_names $entry_pins -region bottom:$gap_x0-$gap_x1
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# SCAN CELLS
# Flops become scan flops before the power grid is built, since scan_replace
# fails on IHP once the grid exists. The chains are stitched after global
# placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# REPORT
set handle [open $reports/floorplan.txt w]
puts $handle [format "die      %.2f x %.2f um" $die_width $die_height]
puts $handle [format "core     %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $handle [format "cells    %.0f um2 synthesized, macros %.0f um2" $cell_area $macro_area]
puts $handle [format "starting utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "halos    %.2f um pin side, %.2f um other sides" $pin_halo $side_halo]
foreach {role x y orientation} $placements {
  set box [$macro($role) getBBox]
  puts $handle [format "%-5s %-32s %-28s (%.2f, %.2f) to (%.2f, %.2f) %s" $role [$macro($role) getName] \
    [[$macro($role) getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [$macro($role) getOrient]]
}
close $handle
puts [read [open $reports/floorplan.txt]]

save_stage floorplan
