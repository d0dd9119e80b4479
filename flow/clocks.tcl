proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival of a pin at one corner, midway between early and late, from
# the same measure that the port budgets use.
proc arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no timing pin $pin_name"
  }
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  fail "no clock reaches $pin_name at the $corner corner"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers whose data input an SRAM drives, through buffers at most.
proc read_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[$cell findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        lappend registers $cell
      } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Clock pins of the registers at either end of the data paths from one clock
# to the other.
proc crossing_pins {from to} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    if {[$path check_role] ne "setup" || ![string match */D $end]} continue

    # The path's pins run back from its end, so the first clock pin met is
    # the launching register's.
    set start ""
    foreach pin [[$path path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        set start [get_full_name $pin]
        break
      }
    }
    if {$start eq ""} continue
    lappend launch $start
    lappend capture [regsub {/D$} $end /CLK]
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# Mean clock arrival of the registers on the paths between the two clocks.
proc tree_means {corner} {
  lassign [crossing_pins core_clk axi_clk] core_launch axi_capture
  lassign [crossing_pins axi_clk core_clk] axi_launch core_capture
  set core_pins [lsort -unique [concat $core_launch $core_capture]]
  set axi_pins [lsort -unique [concat $axi_launch $axi_capture]]
  if {![llength $core_pins] || ![llength $axi_pins]} {
    fail "no register found on the paths between core_clk and axi_clk"
  }
  return [list [mean [lmap pin $core_pins {arrival $pin $corner}]] [mean [lmap pin $axi_pins {arrival $pin $corner}]] \
    [llength $core_pins] [llength $axi_pins]]
}

# A new buffer takes over every load of a net. insert_buffer leaves the
# parasitics estimate inconsistent on this build (EST-0104), so the buffer is
# made in the database.
proc buffer_net {net master name x y} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

# Where a clock port's pin lies.
proc clock_entry {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    fail "port $port has no pin shape"
  }
  return [list $x $y]
}

proc root_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

# BALANCE BETWEEN THE TREES
# The later tree first loses a balance buffer at its root, if it has one, and
# the earlier tree otherwise gains one, until the crossing registers' means
# differ by less than half a buffer. The update script brings the
# parasitics up to date after each step.
proc balance_trees {report update} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [tree_means slow] core_mean axi_mean core_count axi_count
  set handle [open $report w]
  puts $handle [format "before: core_clk %.3f ns (%d registers), axi_clk %.3f ns (%d registers)" \
    $core_mean $core_count $axi_mean $axi_count]
  set steps 0
  set stage_delay 0.1
  while {abs($core_mean - $axi_mean) > $stage_delay / 2 && $steps < 24} {
    set later [expr {$core_mean > $axi_mean ? "core_clk" : "axi_clk"}]
    set earlier [expr {$later eq "core_clk" ? "axi_clk" : "core_clk"}]
    set first NULL
    foreach load [[root_net $later] getITerms] {
      if {[string match "${later}_balance_*" [[$load getInst] getName]]} {
        set first [$load getInst]
      }
    }
    # remove_buffers strips every buffer of the design when its argument is
    # empty or matches nothing, so it only ever gets one name that exists.
    if {$first ne "NULL"} {
      set name [$first getName]
      if {[$block findInst $name] eq "NULL"} {
        fail "balance buffer $name vanished"
      }
      remove_buffers $name
      puts $handle "removed $name"
    } else {
      lassign [clock_entry $earlier] x y
      set index 0
      while {[$block findInst ${earlier}_balance_$index] ne "NULL"} {
        incr index
      }
      set name ${earlier}_balance_$index
      buffer_net [root_net $earlier] sg13g2_buf_4 $name $x [expr {[$core yMin] + round(2 * $dbu)}]
      puts $handle "added $name"
    }
    uplevel #0 $update
    set before [expr {$core_mean - $axi_mean}]
    lassign [tree_means slow] core_mean axi_mean
    set stage_delay [expr {max(0.04, abs($before - ($core_mean - $axi_mean)))}]
    incr steps
  }
  puts $handle [format "after:  core_clk %.3f ns, axi_clk %.3f ns, %d steps" $core_mean $axi_mean $steps]
  close $handle
  puts [read [open $report]]
}

# SRAM CLOCK LEADS
proc sram_lead {registers pin} {
  set register_arrival [mean [lmap register $registers {arrival "[$register getName]/CLK" slow}]]
  return [expr {$register_arrival - [arrival [pin_name $pin] slow]}]
}

# Each SRAM's lead over its read data registers is set again on the present
# parasitics: while it is short, the tap's input moves one net up its own
# gated branch (never past a clock gate), and while it is long, a buffer goes
# in front of the SRAM's clock pins.
proc tune_sram_leads {report update} {
  set block [ord::get_db_block]
  set handle [open $report w]
  puts $handle [format "%-28s %8s %8s %6s" macro before after moves]
  foreach tap [$block getInsts] {
    if {![string match {sram_tap_*} [$tap getName]] || [string match {*_trim_*} [$tap getName]]} continue
    set net [[$tap findITerm X] getNet]
    set pin NULL
    while {$pin eq "NULL" && $net ne "NULL"} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set pin $iterm
        } elseif {[string match {*_trim_*} [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm X] getNet]
        }
      }
      set net $next
    }
    if {$pin eq "NULL"} continue
    set macro [$pin getInst]
    set registers [read_registers $macro]
    if {![llength $registers]} continue
    set before [sram_lead $registers $pin]
    set lead $before
    set moves 0
    while {$lead < 0.35 && $moves < 4} {
      set driver [driver_of [[$tap findITerm A] getNet]]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set parent [[[$driver getInst] findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $parent
      uplevel #0 $update
      set lead [sram_lead $registers $pin]
      incr moves
    }
    while {$lead > 0.8 && $moves < 4} {
      set index 0
      while {[$block findInst [$tap getName]_trim_$index] ne "NULL"} {
        incr index
      }
      lassign [$pin getAvgXY] found x y
      buffer_net [$pin getNet] sg13g2_buf_2 [$tap getName]_trim_$index $x $y
      uplevel #0 $update
      set lead [sram_lead $registers $pin]
      incr moves
    }
    puts $handle [format "%-28s %8.3f %8.3f %6d" [$macro getName] $before $lead $moves]
  }
  close $handle
  puts [read [open $report]]
}
