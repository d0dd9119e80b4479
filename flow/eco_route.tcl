source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
set_thread_count 4

# SCRATCH DESIGN
# Every net that the ECO leaves alone comes in as special wiring, so that
# neither router can move it. The design is read from the DEF, since the
# router stops on a database whose nets were made special in place.
set route_dir $flow_out/route
read_physical_views
read_def $route_dir/held.def
set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend changed $net
  }
}
puts "eco route: [llength $changed] nets to route"

# GLOBAL ROUTE
# The held wiring leaves little room on the global grid, so overflow is
# allowed here and left to the detailed router.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_layer_adjustments
global_route -allow_congestion -verbose -congestion_report_file $reports/eco_congestion.rpt

# Antennas on the global routes are mended by layer choice alone: a jumper
# lifts the long part of a net to the layer above, and no diode goes in.
repair_antennas $diode -jumper_only -ratio_margin 10

# DETAILED ROUTE
# Fifteen rounds are enough here: a marker that stays that long lies against
# held wiring, which the next attempt routes again.
set eco_route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $route_dir/maze.log \
  -drc_report_iter_step 5 -droute_end_iter 15 -verbose 1]
file delete $route_dir/blocking_nets.txt
utl::redirectStringBegin
set failed [catch {detailed_route {*}$eco_route_args} message]
set log [utl::redirectStringEnd]
puts -nonewline $log

# A pin that held wiring leaves without an access point stops the router
# (DRT-1231). Its net is routed again in the next attempt, as the
# closing notes of the sign-off tool advise.
if {$failed} {
  set blocked {}
  foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] isSpecial]} {
      dict set blocked [[$iterm getNet] getName] 1
      continue
    }
    # The pin's own net is routed here, so the held wiring on the pin layers
    # over its cell, or within 1.5 um of it, is what blocks it.
    set cell [$inst getBBox]
    set around [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    set x0 [expr {[$cell xMin] - $around}]
    set y0 [expr {[$cell yMin] - $around}]
    set x1 [expr {[$cell xMax] + $around}]
    set y1 [expr {[$cell yMax] + $around}]
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {Metal1 Via1 Metal2}} continue
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict set blocked [$net getName] 1
          }
        }
      }
    }
  }
  if {[dict size $blocked]} {
    set handle [open $route_dir/blocking_nets.txt w]
    puts -nonewline $handle [join [concat [dict keys $blocked] {{}}] "\n"]
    close $handle
  }
  fail "eco route: detailed_route stopped ($message), [dict size $blocked] held nets without pin access"
}

# ANTENNAS
# A net that still breaks the antenna rule gets the nearest free diode of a
# spare cluster, within reach of its pins, and is routed again. No diode is
# inserted and no filler moves.
set diodes {}
foreach inst [$block getInsts] {
  if {[string match spare_*_diode* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
    lappend diodes $inst
  }
}
set diode_lines {}
file delete $route_dir/blocking_nets.txt
for {set round 0} {$round < 3} {incr round} {
  utl::redirectStringBegin
  check_antennas -report_file $reports/eco_antennas_$round.rpt
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    fail "eco route: check_antennas gave no count"
  }
  if {$count == 0} break
  set violating {}
  foreach line [split [read [open $reports/eco_antennas_$round.rpt]] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set violating $name $net
      }
    }
  }
  if {![dict size $violating]} {
    fail "eco route: $count antenna violations, but no net could be read from the report"
  }
  global_route -start_incremental
  dict for {name net} $violating {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set best {}
    set best_distance 1e12
    foreach diode $diodes {
      if {[[$diode findITerm A] getNet] ne "NULL"} continue
      set box [$diode getBBox]
      foreach point $points {
        lassign $point x y
        set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance < $best_distance} {
          set best $diode
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || $best_distance > 150.0} {
      fail "eco route: net $name breaks the antenna rule and no free spare diode lies within 150 um"
    }
    [$best findITerm A] connect $net
    lappend diode_lines "[$best getName] $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$eco_route_args
}

set handle [open $route_dir/diodes.txt w]
puts -nonewline $handle [join [concat $diode_lines {{}}] "\n"]
close $handle

# CHECKS
utl::redirectStringBegin
check_antennas -report_file $reports/eco_antennas.rpt
set antenna_log [utl::redirectStringEnd]
set violations [drt::detailed_route_num_drvs]
set handle [open $reports/eco_route.txt w]
puts $handle "nets routed [llength $changed]"
puts $handle "router violations $violations"
puts $handle "spare diodes connected [llength $diode_lines]"
foreach line $diode_lines {
  puts $handle "  $line"
}
puts $handle [string trim $antenna_log]
close $handle
puts [read [open $reports/eco_route.txt]]

# A marker against a held signal net means that its wiring blocks a changed
# net's pin. Such nets are listed, so that the next attempt routes them
# again too. A held clock net is never released: its wiring sets the skew.
if {$violations} {
  set blocking {}
  set clocks {}
  set handle [open $reports/eco_route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} {
        dict set clocks $name 1
      } else {
        dict set blocking $name 1
      }
    }
  }
  close $handle
  set handle [open $route_dir/blocking_nets.txt w]
  puts -nonewline $handle [join [concat [dict keys $blocking] {{}}] "\n"]
  close $handle
  if {[dict size $clocks]} {
    file delete $route_dir/blocking_nets.txt
    fail "eco route: held clock nets block the routes: [dict keys $clocks] (see $reports/eco_route_drc.rpt)"
  }
  fail "eco route: the router left $violations violations, [dict size $blocking] held nets among them\
    (see $reports/eco_route_drc.rpt)"
}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "eco route: net [$net getName] has no wiring"
  }
}
write_def $route_dir/routed.def
