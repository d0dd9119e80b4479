set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_height [expr {40 * $dbu}]
set core_chains 7

proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# CLOCK OF EACH FLOP
# Chains 0 to 6 share the core_clk flops evenly and chain 7 takes the axi_clk
# flops, so no chain mixes clocks or needs a lockup latch.
set clock_of {}
foreach clock {core_clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[scan_flop $inst]} {
      if {[dict exists $clock_of $inst]} {
        fail "scan flop [$inst getName] is clocked by both clocks"
      }
      dict set clock_of $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $clock_of $inst]} {
    fail "scan flop [$inst getName] has no clock"
  }
}

# A flop whose data comes from a port or from the other clock is the first
# stage of a synchronizer, and no chain may end on it.
proc driver_of {iterm} {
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
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || [scan_flop $driver]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc first_stage {inst} {
  global clock_of
  set driver [driver_of [$inst findITerm D]]
  if {$driver eq "port"} {
    return 1
  }
  return [expr {$driver ne "NULL" && [dict exists $clock_of $driver] \
    && [dict get $clock_of $driver] ne [dict get $clock_of $inst]}]
}

# ORDER
# Within a clock the placed flops follow a serpentine of 40 um bands, west to
# east and back, so each hop is short.
proc serpentine {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set core_flops [serpentine [dict keys [dict filter $clock_of value core_clk]]]
set axi_flops [serpentine [dict keys [dict filter $clock_of value axi_clk]]]

set chains {}
set count [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $count / $core_chains}]
  set last [expr {($k + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $axi_flops

# A chain may not end on a synchronizer's first stage, nor on a flop whose
# output is already a port: the flop nearest the end that is neither takes the
# last place.
proc good_end {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {![first_stage $inst] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}]
}

set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set pick $end
  while {$pick >= 0 && ![good_end [lindex $chain $pick]]} {
    incr pick -1
  }
  if {$pick < 0} {
    fail "no flop of a scan chain can end it"
  }
  set last [lindex $chain $pick]
  set chain [lreplace $chain $pick $pick [lindex $chain $end]]
  lappend fixed [lreplace $chain $end $end $last]
}
set chains $fixed

# STITCH
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

set enable [port_net scan_en]
set handle [open $reports/scan_chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [output_net $inst]
  }

  # scan_out[k] leaves its tie cell and joins the last flop's output.
  set out [$block findBTerm "scan_out\[$k\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  puts $handle [format "chain %d  %-8s %5d flops  first %s  last %s" $k \
    [dict get $clock_of [lindex $chain 0]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $handle
puts [read [open $reports/scan_chains.txt]]

# PORT BUFFERS
# The scan ports are joined to the logic only now, after the buffers that
# global placement put on the other ports, so each gets its own buffer
# beside its pin. The scan enable then fans out through a tree by location.
set buffered 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  incr buffered [buffer_port "scan_in\[$k\]" sg13g2_buf_2]
  incr buffered [buffer_port "scan_out\[$k\]" sg13g2_buf_4]
}
incr buffered [buffer_port scan_en sg13g2_buf_8]
set enable_net [[$block findInst port_buffer_scan_en] findITerm X]
set enable_tree [build_fanout_tree [$enable_net getNet] scan_en_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 0 SCE]
puts "scan port buffers: $buffered, scan enable tree buffers: $enable_tree"
