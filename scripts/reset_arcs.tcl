source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/corners.tcl

set odb $::env(CHECK_INPUT)
if {$odb eq "" || ![file exists $odb]} {
  fail "reset_arcs: no database '$odb'"
}
set parasitics [file rootname $odb]
if {[info exists ::env(CHECK_PARASITICS)]} {
  set parasitics $::env(CHECK_PARASITICS)
}
set report $reports/reset_arcs.txt

# ONE SESSION PER CORNER
# Delays mix between corners loaded in one OpenSTA session, so each corner
# is timed in a session of its own, and this one only gathers their reports.
if {![info exists ::env(RESET_ARCS_CORNER)]} {
  file delete $report
  set failed {}
  foreach corner {slow fast} {
    file delete $reports/reset_arcs_$corner.txt
    set ::env(RESET_ARCS_CORNER) $corner
    if {[catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  set handle [open $report w]
  foreach corner {slow fast} {
    set part $reports/reset_arcs_$corner.txt
    if {![file exists $part]} {
      puts $handle "MISS the $corner session wrote no report\n"
      continue
    }
    set text [read [open $part]]
    puts $handle $text
    if {![regexp -line "^PASS $corner corner$" $text]} {
      lappend failed $corner
    }
  }
  set failed [lsort -unique $failed]
  puts $handle [expr {[llength $failed] ? "FAIL at the [join $failed { and }] corner" : "PASS"}]
  close $handle
  puts [read [open $report]]
  exit [expr {[llength $failed] > 0}]
}

# LAYOUT AND LIBRARIES
set corner_name $::env(RESET_ARCS_CORNER)
set index [lsearch -exact $corner_views $corner_name]
if {$index < 0 || $index % 3} {
  fail "reset_arcs: no corner '$corner_name'"
}
set part $reports/reset_arcs_$corner_name.txt
set lines {}
set misses {}

proc stop {message} {
  global part lines corner_name
  set handle [open $part w]
  puts $handle [join [concat $lines [list "MISS $message" "FAIL $corner_name corner"]] \n]
  close $handle
  fail "reset_arcs: $message"
}

read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_[lindex $corner_views $index+1].lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_[lindex $corner_views $index+2].lib
}
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# A placed database is timed on the placement estimate with ideal clocks,
# and a routed one on its extracted SPEF with propagated clocks.
if {$parasitics eq "placement"} {
  # The flow's wire model takes the slow scale in a session of one corner,
  # so the fast session puts its own scale under that name.
  dict set capacitance_scale slow [dict get $capacitance_scale $corner_name]
  set_parasitics_model
  read_constraints func
  estimate_parasitics -placement
  set source "placement estimate, ideal clocks"
} else {
  set spef ${parasitics}_$corner_name.spef
  if {![file exists $spef]} {
    stop "no parasitics '$spef'"
  }
  set ::clock_tree_built 1
  read_constraints func
  read_spef $spef
  set_propagated_clock [all_clocks]
  set source "[file tail $spef], propagated clocks"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
lappend lines "$corner_name corner, func mode, $source"
lappend lines "database $odb"

# START POINTS
# The second stage of each reset synchronizer drives its domain's reset
# tree in func mode.
proc stage_clock_pin {domain} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "u_reset_$domain.stage\[1\]" [string map {\\ {}} [$inst getName]]] == 0
        && [$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] flops named u_reset_$domain.stage\[1\], one expected"
  }
  return [sta::find_pin [lindex $found 0]/CLK]
}

set stages [dict create core [stage_clock_pin core] axi [stage_clock_pin axi]]

# SET AND CLEAR PINS, SRAM INPUTS
set clear_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {$name in {RESET_B SET_B}} {
      set pin [sta::find_pin [$inst getName]/$name]
      lappend clear_pins $pin
      set is_clear($pin) 1
    } elseif {$macro && [$iterm isInputSignal] && ![string match *_CLK $name]} {
      set pin [sta::find_pin [$inst getName]/$name]
      lappend sram_pins $pin
      set is_sram($pin) 1
    }
  }
}
if {![llength $clear_pins] || ![llength $sram_pins]} {
  stop "[llength $clear_pins] set or clear pins and [llength $sram_pins] SRAM input pins found"
}
lappend lines "set and clear pins [llength $clear_pins], SRAM input pins [llength $sram_pins]"

# PATHS
# Worst path to each endpoint from one stage, through any set or clear pin,
# worst first. Paths into the other clock leave out the SRAM pins, which are
# a group of their own.
proc reset_paths {domain target delay} {
  global stages clear_pins sram_pins is_sram
  set to [expr {$target eq "sram" ? $sram_pins : [get_clocks $target]}]
  set ends {}
  foreach end [find_timing_paths -from [dict get $stages $domain] -through $clear_pins -to $to \
                 -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    if {$target ne "sram" && [info exists is_sram([$end pin])]} continue
    lappend ends [list [$end slack] $end]
  }
  return [lmap entry [lsort -real -index 0 $ends] {lindex $entry 1}]
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# The first set or clear pin along a path.
proc clear_pin_of {end} {
  global is_clear
  foreach pin [lreverse [[$end path] pins]] {
    if {[info exists is_clear($pin)]} {
      return $pin
    }
  }
  return ""
}

# PRESET AND CLEAR ARCS
# OpenSTA follows a flop's set and clear arcs to Q only with the variable
# set. Without it no path may pass a clear pin, and with it the crossings
# must appear, or the variable has changed its meaning.
set before [expr {[llength [reset_paths core axi_clk max]] + [llength [reset_paths axi core_clk max]]}]
set sta_preset_clear_arcs_enabled 1
set after [expr {[llength [reset_paths core axi_clk max]] + [llength [reset_paths axi core_clk max]]}]
lappend lines "crossing endpoints through a set or clear pin: $before with the arcs off, $after with them on"
if {$before || !$after} {
  stop "the set and clear arcs do not switch the crossing paths on (off $before, on $after)"
}

# GROUPS
# A group may find no path only where no register of the stage's clock
# reaches its endpoints at all. In this design that holds for the AXI reset
# into the SRAMs, since every AXI access passes a core_clk register first.
set groups {
  core axi_clk  "core reset into axi_clk"
  core sram     "core reset into SRAM inputs"
  axi  core_clk "AXI reset into core_clk"
  axi  sram     "AXI reset into SRAM inputs"
}
set domain_clocks {core core_clk axi axi_clk}

proc reachable {domain target} {
  global domain_clocks sram_pins is_sram
  set to [expr {$target eq "sram" ? $sram_pins : [get_clocks $target]}]
  foreach end [find_timing_paths -from [all_registers -clock [dict get $domain_clocks $domain] -clock_pins] \
                 -to $to -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {$target eq "sram" || ![info exists is_sram([$end pin])]} {
      return 1
    }
  }
  return 0
}

set table {}
set worst {}
set details $reports/reset_arcs_paths_$corner_name.txt
file delete $details
foreach {domain target title} $groups {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set ends [reset_paths $domain $target $delay]
    if {![llength $ends]} {
      if {[reachable $domain $target]} {
        lappend table [format "%-28s %-5s %9d %9s" $title $check 0 -]
        lappend misses [list -1e9 "$title, $check: no path found, though [dict get $domain_clocks $domain] registers reach these endpoints"]
      } else {
        lappend table [format "%-28s %-5s %9d %9s  no [dict get $domain_clocks $domain] register reaches them" \
          $title $check 0 -]
      }
      continue
    }
    set endpoints [llength [lsort -unique [lmap end $ends {$end pin}]]]
    set first [lindex $ends 0]
    lappend table [format "%-28s %-5s %9d %9s" $title $check $endpoints [ns [$first slack]]]
    foreach end [lrange $ends 0 2] {
      lappend worst [format "%-28s %-5s %8s  %s -> %s (%s, required %s)" $title $check [ns [$end slack]] \
        [get_full_name [clear_pin_of $end]] [get_full_name [$end pin]] [get_name [$end target_clk]] \
        [ns [$end data_required_time]]]
    }
    foreach end $ends {
      if {[$end slack] < 0.0} {
        lappend misses [list [ns [$end slack]] [format "%s, %s: %s ns through %s to %s" $title $check \
          [ns [$end slack]] [get_full_name [clear_pin_of $end]] [get_full_name [$end pin]]]]
      }
    }

    # The worst path in full, with its clock edges.
    utl::redirectStringBegin
    report_checks -from [dict get $stages $domain] -through [clear_pin_of $first] -to [$first pin] \
      -path_delay $delay -format full_clock_expanded -digits 3
    set text [utl::redirectStringEnd]
    set handle [open $details a]
    puts $handle "$title, $check\n$text"
    close $handle
  }
}

# REPORT
set handle [open $part w]
puts $handle [join $lines \n]
puts $handle ""
puts $handle [format "%-28s %-5s %9s %9s" group check endpoints worst_ns]
puts $handle [join $table \n]
puts $handle "\nworst paths: slack, set or clear pin -> endpoint (capture clock, required time)"
puts $handle [join $worst \n]
puts $handle ""
foreach miss [lrange [lsort -real -index 0 $misses] 0 9] {
  puts $handle "MISS [lindex $miss 1]"
}
if {[llength $misses] > 10} {
  puts $handle "MISS and [expr {[llength $misses] - 10}] more"
}
puts $handle [expr {[llength $misses] ? "FAIL $corner_name corner" : "PASS $corner_name corner"}]
close $handle
puts [read [open $part]]
exit [expr {[llength $misses] > 0}]
