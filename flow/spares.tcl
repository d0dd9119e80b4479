source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

load_stage scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SPARE CLUSTERS
# One cluster a grid point, about 150 um apart over the standard-cell area,
# so that a metal-only change finds spare cells within about 100 um of any
# net. They go in after the logic's detailed placement, into free sites, and
# before the clock tree, so that no logic cell moves for them.
set pitch 150.0
set cluster {
  flop0 sg13g2_sdfrbp_1
  flop1 sg13g2_sdfrbp_1
  mux0 sg13g2_mux2_2
  nand0 sg13g2_nand2_2
  nand1 sg13g2_nand2_2
  nor0 sg13g2_nor2_2
  nor1 sg13g2_nor2_2
  aoi0 sg13g2_a21oi_1
  oai0 sg13g2_o21ai_1
  xor0 sg13g2_xor2_1
  inv0 sg13g2_inv_2
  inv1 sg13g2_inv_2
  buf0 sg13g2_buf_4
  delay0 sg13g2_dlygate4sd3_1
  diode0 sg13g2_antennanp
  diode1 sg13g2_antennanp
}

# Clusters within this distance of an SRAM's pin edge get a second delay
# cell, since hold on SRAM inputs needed up to 0.4 ns at the fast corner.
set pin_strip_reach 75.0

# Grid points this close to a core_clk root gate are left out, so that the
# gates at the clock entry keep their block.
set root_gate_clearance 40.0

# Each tie cell drives at most seven spare inputs: Liberty's fanout limit is
# eight, and an ECO may add one load.
set tie_loads 7

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {max(1, round(($core_x1 - $core_x0) / $pitch))}]
set rows [expr {max(1, round(($core_y1 - $core_y0) / $pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]

# KEEP-OUTS
# Macros with their halos (the floorplan's hard blockages and cut rows), and
# the root gates.
set keep_outs {}
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set pin_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  lappend pin_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {$pin_y / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set root_gates [lmap inst [core_root_gates] {
  list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}] \
    [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
}]

proc inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

proc near_pin_strip {x y edges reach} {
  foreach edge $edges {
    lassign $edge x0 x1 pin_y
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && abs($y - $pin_y) <= $reach} {
      return 1
    }
  }
  return 0
}

# The cluster's cells, inputs and tie cells, created at the grid point.
proc make_cluster {name x y roles} {
  global block db dbu tie_loads
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set made {}
  set inputs {}
  foreach {role master_name} $roles {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend made $inst
    if {$master_name eq "sg13g2_antennanp"} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      lappend inputs [$inst findITerm [$mterm getName]]
    }
  }

  # Every input low: a flop's clock low and its reset active, so it holds 0.
  set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tielo$index]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_tielo${index}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_loads}] [expr {($index + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend made $tie
  }

  # A high tie of its own, free for a re-tie.
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi0]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  lappend made $tie
  return $made
}

# PLACEMENT
# Every placed cell is held (FIRM) while the detailed placer puts the spares
# into the free sites nearest their grid points, and gets its own status
# back afterwards.
set spares {}
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    if {[inside $x $y $keep_outs 0.0]} continue
    set clear 1
    foreach gate $root_gates {
      lassign $gate gate_x gate_y
      if {hypot($x - $gate_x, $y - $gate_y) < $root_gate_clearance} {
        set clear 0
      }
    }
    if {!$clear} continue
    set roles $cluster
    set strip [near_pin_strip $x $y $pin_edges $pin_strip_reach]
    if {$strip} {
      lappend roles delay1 sg13g2_dlygate4sd3_1
    }
    set name [format "spare_%02d_%02d" $column $row]
    set made [make_cluster $name $x $y $roles]
    lappend spares {*}$made
    lappend clusters [list $name $x $y $strip [llength $made]]
  }
}
global_connect

set statuses {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
# A spare gate is dont_touch once connected and placed. A flop is not, since
# the tree builder stops on a dont_touch flop; every spare is held by its
# name instead (check_spares in each later stage).
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

utl::redirectStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/spares_check.rpt} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  fail "check_placement: $message"
}

# CHECKS
# No spare stands in a macro, its halo or the root gates' block, and each
# stays within reach of its grid point.
set misplaced {}
set farthest 0.0
foreach inst $spares {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      lappend misplaced [$inst getName]
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] spare cells stand in a macro or its halo: [lrange $misplaced 0 9]"
}

set handle [open $reports/spares.txt w]
puts $handle [format "grid %d x %d, pitch %.1f x %.1f um, %d clusters, %d cells" $columns $rows $step_x $step_y \
  [llength $clusters] [llength $spares]]
puts $handle [format "%-12s %9s %9s %6s %6s %9s" cluster x_um y_um strip cells spread_um]
foreach cluster_entry $clusters {
  lassign $cluster_entry name x y strip count
  set spread 0.0
  foreach inst $spares {
    if {![string match ${name}_* [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set spread [expr {max($spread, hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y))}]
  }
  set farthest [expr {max($farthest, $spread)}]
  puts $handle [format "%-12s %9.1f %9.1f %6s %6d %9.1f" $name $x $y [expr {$strip ? "yes" : "no"}] $count $spread]
}
set kinds {}
foreach inst $spares {
  dict incr kinds [[$inst getMaster] getName]
}
puts $handle "\ncells by master"
dict for {master count} $kinds {
  puts $handle [format "  %-24s %5d" $master $count]
}
puts $handle [format "\nfarthest spare from its grid point: %.1f um" $farthest]
close $handle
puts [read [open $reports/spares.txt]]
if {$farthest > 60.0} {
  fail "a spare stands [format %.1f $farthest] um from its grid point"
}

record_spares
save_stage spares
