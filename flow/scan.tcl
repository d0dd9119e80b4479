source [file dirname [info script]]/setup.tcl

load_stage place
set_parasitics_model
read_constraints flow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set core_chains 7
set chain_count 8

proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Buffers and delay cells pass a chain on unchanged, inverters flip it.
proc pass_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master] \
    || [string match {sg13g2_inv_*} $master]}]
}

proc inverting {inst} {
  return [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK OF EACH FLOP
set clock_of {}
foreach clock {core_clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![scan_flop $inst]} continue
    if {[dict exists $clock_of $inst]} {
      fail "scan flop [$inst getName] is clocked by both clocks"
    }
    dict set clock_of $inst $clock
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  if {![dict exists $clock_of $inst]} {
    fail "scan flop [$inst getName] has no clock"
  }
  lappend scan_flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes, through buffers, from an input port or from a flop
# of the other clock is a synchronizer's first stage (in this block the
# emr_reset_sync flops that sample the reset pins). No chain may end on one,
# since its output would then also drive a port.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![pass_cell $driver]} {
      return $driver
    }
    set net [[input_pin $driver] getNet]
  }
  return NULL
}

proc first_stage {inst} {
  global clock_of
  set source [data_source [$inst findITerm D]]
  if {$source eq "port"} {
    return 1
  }
  return [expr {$source ne "NULL" && [dict exists $clock_of $source] \
    && [dict get $clock_of $source] ne [dict get $clock_of $inst]}]
}


# STITCHED AT GLOBAL PLACEMENT
# Global placement stitches the chains by location (scan_chains.tcl); they
# are only checked here.
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched && $stitched != [llength $scan_flops]} {
  fail "$stitched of [llength $scan_flops] scan flops have a scan input, the chains are half stitched"
}

if {!$stitched} {
  fail "the scan chains are not stitched: global placement stitches them (scan_chains.tcl)"
}

# TRACE
# Each chain is followed from scan_in[k] through buffers to one scan input at
# a time, and must reach scan_out[k] from the last flop.
proc chain_sinks {net} {
  set sinks {}
  set inversions 0
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net flips
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $flips]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks [list flop $inst $flips]
      } elseif {[pass_cell $inst] && [[output_pin $inst] getNet] ne "NULL"} {
        lappend nets [list [[output_pin $inst] getNet] [expr {$flips ^ [inverting $inst]}]]
      }
    }
  }
  return $sinks
}

proc enable_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![pass_cell $driver]} {
      return ""
    }
    set net [[input_pin $driver] getNet]
  }
  return ""
}

set seen {}
set lengths {}
set handle [open $reports/scan.txt w]
puts $handle [format "%-5s %-8s %6s %5s  %-40s %s" chain clock flops flips first last]
for {set k 0} {$k < $chain_count} {incr k} {
  set expected [expr {$k < $core_chains ? "core_clk" : "axi_clk"}]
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$k\] is not connected"
  }
  set net [$bterm getNet]
  set chain {}
  set flips 0
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $k forks or breaks after [llength $chain] flops ([llength $sinks] scan inputs follow)"
    }
    lassign [lindex $sinks 0] kind sink flips
    if {$kind eq "port"} {
      if {$sink ne "scan_out\[$k\]"} {
        fail "chain $k ends on $sink"
      }
      break
    }
    if {[dict exists $seen $sink]} {
      fail "flop [$sink getName] is in two chains or in a loop"
    }
    dict set seen $sink $k
    if {[dict get $clock_of $sink] ne $expected} {
      fail "chain $k, meant for $expected, holds [$sink getName] on [dict get $clock_of $sink]"
    }
    if {[enable_port [$sink findITerm SCE]] ne "scan_en"} {
      fail "the scan enable of [$sink getName] does not come from scan_en"
    }
    lappend chain $sink
    set net [[$sink findITerm Q] getNet]
  }
  if {![llength $chain]} {
    fail "chain $k holds no flop"
  }
  if {[first_stage [lindex $chain end]]} {
    fail "chain $k ends on the synchronizer first stage [[lindex $chain end] getName]"
  }
  lappend lengths [llength $chain]
  puts $handle [format "%-5d %-8s %6d %5d  %-40s %s" $k $expected [llength $chain] $flips \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
if {[dict size $seen] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains are not balanced: $core_lengths"
}
puts $handle "scan flops [llength $scan_flops], stitched at global placement"
close $handle
puts [read [open $reports/scan.txt]]

save_stage scan
