# RESET ASSERTION PATHS IN THE FLOW'S REPAIR
# A reset assertion reaches every flop's set or clear pin and passes its arc
# to Q. From there it runs on into the SRAM inputs, which no reset holds, and
# into the registers of the other clock, and those paths are to meet setup
# at both corners (make reset-arcs). OpenSTA follows the set and clear arcs
# only with sta_preset_clear_arcs_enabled, and with them on it also shows
# the paths that end at the domain's own registers and clock gates, which
# the same reset holds, at the output ports, which the top times, and those
# that start at an input port through the test-mode reset bypass (scan_mode
# is free in the flow mode): 4,457 endpoints on an earlier build (trial
# t15). Those are false paths for the flow's repair, so that the repair
# works on the reset paths that matter and on no other. The exceptions are
# the flow's own: the sign-off constraints are unchanged, and make
# reset-arcs judges the result.

# The clock at a register's clock pin, or "" where none reaches it (a
# spare flop's clock pin is tied).
proc pin_clock {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set pin [sta::find_pin [pin_name $iterm]]
  set clocks [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]
  return [lindex $clocks 0]
}

proc time_reset_arcs {report} {
  set block [ord::get_db_block]
  set clear_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach name {RESET_B SET_B} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend clear_pins [sta::find_pin [$inst getName]/$name]
      }
    }
  }
  if {![llength $clear_pins]} {
    fail "time_reset_arcs: no set or clear pin found"
  }

  # The inputs of each register and clock gate, by the clock at its clock
  # pin, SRAMs aside.
  set own {}
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock [pin_clock [$inst findITerm CLK]]
    if {$clock eq ""} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B}} continue
      dict lappend own $clock [sta::find_pin [pin_name $iterm]]
    }
  }

  # The registers that launch the reset assertion: the start points behind
  # the set and clear pins (the synchronizers' second stages), by clock.
  # The exceptions name these start points and not whole clocks: a clock
  # in -from puts the exception's state on every path of that clock, and
  # printing it for each clock arrival that the flow asks for took minutes
  # (a trial route round spent over 20 minutes in its skew trim).
  set starts {}
  foreach pin [get_fanin -to $clear_pins -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    set clock [pin_clock $iterm]
    if {$clock ne ""} {
      dict lappend starts $clock $pin
    }
  }
  foreach clock {core_clk axi_clk} {
    if {![dict exists $own $clock]} {
      fail "time_reset_arcs: no register input clocked by $clock"
    }
    if {![dict exists $starts $clock]} {
      fail "time_reset_arcs: no $clock register launches a reset"
    }
  }

  reset_arcs on
  set_false_path -from [all_inputs -no_clocks] -through $clear_pins
  set_false_path -through $clear_pins -to [all_outputs]
  dict for {clock pins} $own {
    set_false_path -from [dict get $starts $clock] -through $clear_pins -to $pins
  }

  set ::reset_clear_pins $clear_pins
  report_reset_arcs $report
}

# Hold is repaired with the arcs off: the hold repair adds no delay where
# setup would then miss, and a reset path that still misses setup would
# keep it from the SRAM inputs' hold, which sign-off times.
proc reset_arcs {state} {
  set ::sta_preset_clear_arcs_enabled [expr {$state eq "on"}]
}

# The worst path through a set or clear pin into each kind of endpoint,
# and the worst setup slack with the arcs off and on. The arcs are left on.
# Paths that end at a set or clear pin are the deassertion's recovery
# checks, which the arcs do not change.
proc report_reset_arcs {report} {
  set clear_pins $::reset_clear_pins
  reset_arcs off
  set before [sta::worst_slack_cmd max]
  reset_arcs on
  set counts {}
  set worst {}
  foreach pin $clear_pins {
    set is_clear($pin) 1
  }
  foreach end [find_timing_paths -through $clear_pins -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[info exists is_clear($pin)]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set kind [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] ? "SRAM inputs" : [get_name [$end target_clk]]}]
    dict incr counts $kind
    if {![dict exists $worst $kind] || [$end slack] < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list [$end slack] [get_full_name $pin]]
    }
  }
  set handle [open $report w]
  puts $handle [format "set and clear pins %d; worst setup slack %.3f ns with the arcs off, %.3f ns with them on" \
    [llength $clear_pins] [sta::time_sta_ui $before] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  dict for {kind entry} $worst {
    puts $handle [format "reset paths into %-12s %5d endpoints, worst %7.3f ns at %s" $kind \
      [dict get $counts $kind] [sta::time_sta_ui [lindex $entry 0]] [lindex $entry 1]]
  }
  close $handle
  puts [read [open $report]]
}
