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

# The clock that reaches a pin, and its arrival at the slow corner.
proc clock_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  sta::worst_slack_cmd max
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [list $clock [expr {[dict get $corners slow] * 1e9}]]
  }
  fail "no clock reaches $pin_name"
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
# parasitics up to date after each step. The first cell at a root is a
# buf_4, which drives the trunk, and the next ones are delay cells while the
# means lie over 0.7 ns apart: run r14 strung fourteen buf_4 steps at the
# axi_clk port, 0.045 mW at full rate (runs/entry_gate_estimate.rst).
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
  set direction {}
  while {abs($core_mean - $axi_mean) > $stage_delay / 2 && $steps < 24} {
    set later [expr {$core_mean > $axi_mean ? "core_clk" : "axi_clk"}]
    set earlier [expr {$later eq "core_clk" ? "axi_clk" : "core_clk"}]
    set first NULL
    foreach load [[root_net $later] getITerms] {
      if {[string match "${later}_balance_*" [[$load getInst] getName]]} {
        set first [$load getInst]
      }
    }
    # A call only removes or only adds: at the global-route stage a cell
    # added after removals left the parasitics estimate inconsistent
    # (EST-0104 in repair_design, release run r20), and the overshoot that
    # turns the direction is under one step.
    set action [expr {$first ne "NULL" ? "remove" : "add"}]
    if {$direction ne {} && $action ne $direction} break
    set direction $action
    # On routed nets the cell goes in the database, since remove_buffers
    # stops with GRT-0703 there during an incremental global route (trial
    # t4). Before detailed routing remove_buffers keeps the parasitics
    # estimate consistent, which the database edit does not (EST-0104 in
    # the first release run). remove_buffers strips every buffer of the
    # design when its argument is empty or matches nothing, so it only ever
    # gets one name that exists.
    set master sg13g2_buf_4
    if {$first ne "NULL"} {
      set name [$first getName]
      if {[[root_net $later] getWire] ne "NULL"} {
        remove_tree_cell $first
      } else {
        remove_buffers $name
      }
      puts $handle "removed $name"
    } else {
      lassign [clock_entry $earlier] x y
      set index 0
      while {[$block findInst ${earlier}_balance_$index] ne "NULL"} {
        incr index
      }
      set name ${earlier}_balance_$index
      set master sg13g2_buf_4
      if {$index > 0 && abs($core_mean - $axi_mean) > 0.7} {
        set master sg13g2_dlygate4sd3_1
      }
      buffer_net [root_net $earlier] $master $name $x [expr {[$core yMin] + round(2 * $dbu)}]
      puts $handle "added $name ($master)"
    }
    uplevel #0 $update
    set before [expr {$core_mean - $axi_mean}]
    lassign [tree_means slow] core_mean axi_mean
    if {![string match *dlygate* $master]} {
      set stage_delay [expr {max(0.04, abs($before - ($core_mean - $axi_mean)))}]
    }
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
# gated branch (never onto a clock gate's own output, which is too weak for
# the wire to the SRAM), and while it is long, a buffer goes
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
      set above [driver_of $parent]
      if {$above eq "NULL" || [string match {sg13g2_*lgcp_*} [[[$above getInst] getMaster] getName]]} break
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $parent
      uplevel #0 $update
      set lead [sram_lead $registers $pin]
      incr moves
    }
    # A delay cell takes 0.7 ns or more of excess lead, a buf_2 less, and a
    # delay cell never drives the pins itself.
    set last {}
    while {$lead > 0.8 && $moves < 4} {
      set index 0
      while {[$block findInst [$tap getName]_trim_$index] ne "NULL"} {
        incr index
      }
      lassign [$pin getAvgXY] found x y
      set last [expr {$lead - 0.5 > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
      buffer_net [$pin getNet] $last [$tap getName]_trim_$index $x $y
      uplevel #0 $update
      set lead [sram_lead $registers $pin]
      incr moves
    }
    if {[string match {*dlygate*} $last]} {
      set index 0
      while {[$block findInst [$tap getName]_trim_$index] ne "NULL"} {
        incr index
      }
      lassign [$pin getAvgXY] found x y
      buffer_net [$pin getNet] sg13g2_buf_2 [$tap getName]_trim_$index $x $y
      uplevel #0 $update
      set lead [sram_lead $registers $pin]
    }
    puts $handle [format "%-28s %8.3f %8.3f %6d" [$macro getName] $before $lead $moves]
  }
  close $handle
  puts [read [open $report]]
}

# BALANCE BELOW THE GATES
# The tree builder balances the gated branches with delay buffers above the
# gates, at full rate (run r5: 235 of them, most of the clock power in
# coarse search). It now builds each branch unbalanced, and the delay goes
# below the gates instead, where it is gated with the branch. The registers
# are grouped by the top of the tree part above them that reaches no gate,
# and each group gets a chain of delay cells there that brings its mean
# arrival at the slow corner up to the clock's target, the 95th percentile
# of every register's arrival. The chain stands where that part was driven
# and ends in a buffer that drives it as before: chains placed among the
# registers, or a tap with a new tree, left weak cells driving 0.5 to 1.5 pF
# on global routes (run r8).
proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Whether a clock gate hangs below a net, through tree cells only.
proc drives_gate {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} {
      return 1
    }
    if {[is_tree_cell $inst] && [drives_gate [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

# Mean slow-corner arrival of each branch's registers, from one pass over
# every register of the design.
proc branch_arrivals {branches} {
  set slow {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set slow [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  set means {}
  dict for {key members} $branches {
    dict set means $key [mean [lmap member $members {dict get $slow [lindex $member 1]}]]
  }
  return $means
}

# The top of the part of the tree above a register that reaches no clock
# gate: the net where a delay chain shifts that register and its neighbours
# alone.
proc subtree_root {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    if {[llength [$input getBTerms]] || [drives_gate $input]} break
    set net $input
  }
  return $net
}

# Whether a clock net runs at full rate: no clock gate above it.
proc is_full_rate {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![is_tree_cell $cell]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 1
}

# Registers that hang alone on a net which also reaches gates would each get
# a delay chain of their own (run r12: 90 registers, 344 chain cells, 18 of
# them at full rate with 83 cells that took 0.39 mW of coarse search's
# 3.90). Neighbours on the same net, at most the fanout limit and within 80 um of each
# other, share one chain instead: a buf_2 at their centre drives them from a
# net of their own, and the chain goes in front of its input. Full-rate
# registers may share across the trunk's nets, which reach them within a
# few tens of ps of each other, and within 160 um: the sequencer's phase
# counter, strobe and bank registers hang on five trunk nets.
proc group_pin_branches {branches handle} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clusters {}
  set result {}
  dict for {key members} $branches {
    lassign $key clock kind root
    if {$kind ne "pin"} {
      dict set result $key $members
      continue
    }
    set net [$root getNet]
    lassign [pin_xy $root] x y
    set placed 0
    if {[is_full_rate $net]} {
      set group_key [list $clock [$net getName] full]
      set span [expr {160 * $dbu}]
      foreach existing [dict keys $clusters] {
        if {[lindex $existing 0] eq $clock && [lindex $existing 2] eq "full"} {
          set group_key $existing
          break
        }
      }
    } else {
      set group_key [list $clock [$net getName] gated]
      set span [expr {80 * $dbu}]
    }
    set list [expr {[dict exists $clusters $group_key] ? [dict get $clusters $group_key] : {}}]
    set index 0
    foreach cluster $list {
      lassign $cluster items x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $items] < $::fanout_limit && $nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
        lappend items [list $key $members $x $y]
        lset list $index [list $items $nx0 $ny0 $nx1 $ny1]
        set placed 1
        break
      }
      incr index
    }
    if {!$placed} {
      lappend list [list [list [list $key $members $x $y]] $x $y $x $y]
    }
    dict set clusters $group_key $list
  }
  set serial 0
  set grouped 0
  dict for {net_key list} $clusters {
    lassign $net_key clock net_name
    foreach cluster $list {
      # A full-rate group takes its clock from the net of its first register.
      set net_name [[lindex [lindex [lindex $cluster 0] 0] 0 2] getNet]
      set net_name [$net_name getName]
      set items [lindex $cluster 0]
      if {[llength $items] < 2} {
        lassign [lindex $items 0] key members
        dict set result $key $members
        continue
      }
      lassign [centre [lmap item $items {list {} [lindex $item 2] [lindex $item 3]}]] x y
      set name branch_group_[incr serial]
      set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
      $drive setLocation $x $y
      $drive setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      set all {}
      foreach item $items {
        lassign $item key members
        set pin [lindex $key 2]
        $pin disconnect
        $pin connect $output
        lappend all {*}$members
      }
      [$drive findITerm A] connect [$block findNet $net_name]
      [$drive findITerm X] connect $output
      dict set result [list $clock pin [$drive findITerm A]] $all
      incr grouped [llength $items]
      puts $handle [format "group %-12s %-9s %2d registers on %s" $name $clock [llength $items] $net_name]
    }
  }
  puts $handle "registers alone on a net with gates, grouped to share a chain: $grouped in $serial groups"
  return $result
}

proc balance_gate_branches {report} {
  set block [ord::get_db_block]
  set chain_master sg13g2_dlygate4sd3_1
  set step_master sg13g2_buf_1
  set handle [open $report w]
  puts $handle [format "%-56s %-9s %5s %8s %8s %6s %6s" subtree clock regs before_ns after_ns delays steps]

  # Registers by subtree. A register that hangs on a
  # net which also reaches gates, or on the port's net, is a subtree alone.
  estimate_parasitics -placement
  set branches {}
  set targets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set root [subtree_root $iterm]
      set kind net
      if {[llength [$root getBTerms]] || [drives_gate $root]} {
        set root $iterm
        set kind pin
      }
      dict lappend branches [list $clock $kind $root] [list $iterm [sta::get_full_name $pin]]
      lappend times [expr {[dict get $corners slow] * 1e9}]
    }
    set times [lsort -real $times]
    dict set targets $clock [lindex $times [expr {int(0.95 * [llength $times])}]]
  }
  set branches [group_pin_branches $branches $handle]

  # Rounds of delay cells, then finer buffer steps, each on the present
  # parasitics. Each chain stands where the subtree's root is driven and
  # ends in a buffer that drives the subtree as before.
  set added {}
  set serial 0
  foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set means [branch_arrivals $branches]
    dict for {key members} $branches {
      lassign $key clock kind root
      set arrival [dict get $means $key]
      if {$round == 1} {
        dict set added $key [list $arrival 0 0]
      }
      set deficit [expr {[dict get $targets $clock] - $arrival}]
      if {$deficit < 0.08} continue
      if {$round < 4 && $deficit > 0.45} {
        set master $chain_master
        set count [expr {max(1, int($deficit / 0.6))}]
      } else {
        set master $step_master
        set count [expr {max(1, int($deficit / 0.15))}]
      }
      lassign [dict get $added $key] before chains steps
      if {$kind eq "pin"} {
        lassign [pin_xy $root] x y
        for {set index 0} {$index < $count} {incr index} {
          delay_pin $root $master branch_delay_[incr serial] $x $y
        }
      } else {
        lassign [pin_xy [driver_of $root]] x y
        if {$chains + $steps == 0} {
          buffer_net $root sg13g2_buf_4 branch_drive_[incr serial] $x $y
        }
        for {set index 0} {$index < $count} {incr index} {
          buffer_net $root $master branch_delay_[incr serial] $x $y
        }
      }
      if {$master eq $chain_master} {
        incr chains $count
      } else {
        incr steps $count
      }
      dict set added $key [list $before $chains $steps]
    }
  }

  estimate_parasitics -placement
  set means [branch_arrivals $branches]
  set total 0
  dict for {key members} $branches {
    lassign $key clock kind root
    lassign [dict get $added $key] before chains steps
    set name [expr {$kind eq "pin" ? [pin_name $root] : [$root getName]}]
    puts $handle [format "%-56s %-9s %5d %8.3f %8.3f %6d %6d" $name $clock [llength $members] \
      $before [dict get $means $key] $chains $steps]
    incr total [expr {$chains + $steps}]
  }
  dict for {clock target} $targets {
    puts $handle [format "target %s %.3f ns" $clock $target]
  }
  puts $handle "cells added below the gates $total"
  close $handle
}

# LATE GATED BRANCHES
# The balance below the gates brings early branches up to the clock's
# target, but no late branch down. A gate that stands far from its unit's
# root gate sees the clock through the levels of the root gate's tree, and
# the tree builder puts more levels below it: on run r31 the register
# block's SB gate sat behind three levels of its root gate's tree and seven
# more levels of buffers drove its 47 registers, which arrived 0.3 to 0.5 ns
# after the target on placement estimates and 0.9 to 1.1 ns after the mean
# once routed. Each gate whose registers' mean arrival lies more than
# $margin ns after the target sheds levels, one step a round on fresh
# placement estimates, until its mean reaches the target:
# - the gate's clock pin moves up past the buffer that drives its net,
#   where a buffer drives the net above, that net stays within the fanout
#   limit, and its driver stands within 300 um of the gate;
# - otherwise, below the gate, a tree buffer that is the only load of
#   another one goes, and its loads join the net above, within the fanout
#   limit. The gates' own drive buffers, the side buffers across macro rows
#   and the SRAM taps stay.
proc hop_gate_up {gate} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set cell [$driver getInst]
  if {![string match {sg13g2_buf_*} [[$cell getMaster] getName]] || [string match {sram_tap_*} [$cell getName]]} {
    return ""
  }
  set above [[$cell findITerm A] getNet]
  if {$above eq "NULL" || [llength [$above getBTerms]]} {
    return ""
  }
  set top [driver_of $above]
  if {$top eq "NULL" || ![string match {sg13g2_buf_*} [[[$top getInst] getMaster] getName]]} {
    return ""
  }
  if {[sink_count $above] + 1 > $::fanout_limit} {
    return ""
  }
  lassign [pin_xy $top] x0 y0
  lassign [pin_xy $pin] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > 300 * $dbu} {
    return ""
  }
  set delay [cell_delay $cell]
  foreach wired [list $net $above] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  $pin disconnect
  $pin connect $above
  set name [$cell getName]
  if {![sink_count $net]} {
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  return [list "clock pin moved up past $name" $delay]
}

proc collapse_below_gate {gate {arrivals {}}} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffers [lmap iterm $loads {expr {[is_tree_cell [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [llength $buffers] == 1} {
      set cell [lindex $buffers 0]
      set below [[$cell findITerm X] getNet]
      if {[string match {sg13g2_buf_*} [[$cell getMaster] getName]]
          && ![regexp {^(sram_tap|side|gate_drive|branch)_} [$cell getName]]
          && [sink_count $below] <= $::fanout_limit} {
        set name [$cell getName]
        set delay [cell_delay $cell]
        set affected [registers_below $cell $arrivals]
        remove_tree_cell $cell
        return [list "$name removed below the gate" $delay $affected]
      }
    }
    foreach cell $buffers {
      if {[string match {sram_tap_*} [$cell getName]]} continue
      lappend queue [[$cell findITerm X] getNet]
    }
  }
  return ""
}

proc shorten_late_branches {report {margin 0.1}} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set steps 0
  set late {}
  set targets {}
  foreach round {1 2 3 4 5 6 7 8} {
    estimate_parasitics -placement
    set arrivals {}
    set clock_of {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match {sg13g2_*lgcp_*} [$master getName]]} continue
        dict set arrivals $iterm [expr {[dict get $corners slow] * 1e9}]
        dict set clock_of $iterm $clock
      }
    }
    # The targets and the late gates are set once, from the first round:
    # a branch that the balance brought up to the target is not late.
    if {$round == 1} {
      foreach clock [lsort -unique [dict values $clock_of]] {
        set times [lsort -real [dict values [dict filter $arrivals script {iterm time} {expr {[dict get $clock_of $iterm] eq $clock}}]]]
        dict set targets $clock [lindex $times [expr {int(0.95 * [llength $times])}]]
      }
      foreach gate [$block getInsts] {
        if {![string match {sg13g2_*lgcp_*} [[$gate getMaster] getName]]} continue
        if {[$gate getPlacementStatus] in {FIRM LOCKED}} continue
        set below [registers_below $gate $arrivals]
        if {![llength $below]} continue
        set mean [mean [lmap pin $below {dict get $arrivals $pin}]]
        if {$mean > [dict get $targets [dict get $clock_of [lindex $below 0]]] + $margin} {
          lappend late $gate
        }
      }
    }
    set changed 0
    foreach gate $late {
      set below [registers_below $gate $arrivals]
      set mean [mean [lmap pin $below {dict get $arrivals $pin}]]
      set target [dict get $targets [dict get $clock_of [lindex $below 0]]]
      if {$mean <= $target} continue
      set step [hop_gate_up $gate]
      if {![llength $step]} {
        set step [collapse_below_gate $gate]
      }
      if {![llength $step]} {
        puts $handle [format "round %d %-44s mean %.3f ns, target %.3f ns: no step left" $round [$gate getName] $mean $target]
        continue
      }
      puts $handle [format "round %d %-44s mean %.3f ns, target %.3f ns: %s (%.3f ns)" $round [$gate getName] $mean $target \
        [lindex $step 0] [lindex $step 1]]
      incr steps
      set changed 1
    }
    if {!$changed} break
  }
  puts $handle "steps taken on late gated branches: $steps"
  close $handle
  puts [read [open $report]]
}

# Every clock gate whose output runs more than 50 um gets a buffer beside it:
# the gate's own drive is weak (run r8: 1.2 ns of slew at a gate that the tree
# builder left driving 0.23 pF).
proc buffer_gate_outputs {report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [pin_xy $output] x y
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [pin_xy $load] load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= 50 * $dbu} continue
    buffer_net $net sg13g2_buf_8 gate_drive_$count $x $y
    incr count
  }
  set handle [open $report w]
  puts $handle "clock gates given a buffer at their output: $count"
  close $handle
}

# A new cell in front of one input pin.
proc delay_pin {iterm master name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $iterm connect $output
}

# PORT REGISTERS
# Registers that a port reaches through logic, or that reach a port, by
# clock: the registers whose arrival the port budgets count from. Reset pins
# are no port paths, and the clock gates aside.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in {core_clk axi_clk scan_en scan_mode}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$input} {
        set pins {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCE RESET_B}} {
            lappend pins $iterm
          }
        }
      } else {
        set pins [lmap iterm [list [driver_of $net]] {expr {$iterm eq "NULL" ? [continue] : $iterm}}]
      }
      foreach iterm $pins {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Each port register whose clock arrives more than the band (0.3 ns at the
# tree stage, 0.25 ns in the extracted rounds) from its clock's mean over the
# port registers, at the slow corner, is moved: an early one gets delay cells
# in front of its clock pin, a late one takes its clock one net up its own
# branch (never past a gate), or else a stronger buffer above it (see
# below). Sign-off allows 0.5 ns.
proc tune_port_registers {report update {band 0.3}} {
  set handle [open $report w]
  set serial 0
  set block [ord::get_db_block]
  while {[$block findInst port_clock_delay_$serial] ne "NULL"} {
    incr serial
  }
  foreach round {1 2 3} {
    uplevel #0 $update
    set arrivals {}
    foreach inst [port_registers] {
      set clock_pin [$inst findITerm CLK]
      lassign [clock_of [pin_name $clock_pin]] clock time
      dict lappend arrivals $clock [list $clock_pin $time]
    }
    set moved 0
    dict for {clock entries} $arrivals {
      set centre [mean [lmap entry $entries {lindex $entry 1}]]
      if {$round == 1} {
        puts $handle [format "%s: %d port registers, mean %.3f ns at the slow corner, band %.2f ns" \
          $clock [llength $entries] $centre $band]
      }
      foreach entry $entries {
        lassign $entry clock_pin time
        set offset [expr {$time - $centre}]
        if {abs($offset) <= $band} continue
        set name [[$clock_pin getInst] getName]
        lassign [pin_xy $clock_pin] x y
        if {$offset < 0} {
          set master [expr {$offset < -0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
          delay_pin $clock_pin $master port_clock_delay_[incr serial] $x $y
          puts $handle [format "round %d: %s %.3f ns early, %s in front" $round $name [expr {-$offset}] $master]
          incr moved
        } else {
          # A late register moves up one net where that net's arrival lies
          # nearer the mean, a buffer drives it, and it keeps a free load
          # for a spare flop, and where its own net keeps another load.
          # Otherwise a delay cell that drives its net or the net above
          # takes the next shorter variant, or else the buffer that drives
          # the net above, or its own net's buffer, takes the next size up
          # where a buffer drives that buffer's input: behind a delay cell
          # a larger buffer loads it and arrives later (trial t22). In
          # trial t20 the net above r32's latest port register held eight
          # loads already.
          set net [$clock_pin getNet]
          set driver [driver_of $net]
          if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            puts $handle [format "round %d: %s %.3f ns late, no net above it in its branch" $round $name $offset]
            continue
          }
          set input [[$driver getInst] findITerm A]
          set upper [$input getNet]
          set upper_driver [driver_of $upper]
          set above [lindex [clock_of [pin_name $input]] 1]
          if {abs($above - $centre) < $offset && [load_count $upper] < 7 && [load_count $net] > 1
              && $upper_driver ne "NULL" && [string match sg13g2_buf_* [[[$upper_driver getInst] getMaster] getName]]} {
            $clock_pin disconnect
            $clock_pin connect $upper
            puts $handle [format "round %d: %s %.3f ns late, moved up to %s" $round $name $offset [$upper getName]]
            incr moved
            continue
          }
          set step ""
          set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
          foreach candidate [list $driver $upper_driver] {
            if {$candidate eq "NULL"} continue
            set cell [$candidate getInst]
            set master [[$cell getMaster] getName]
            if {![dict exists $shorter $master]} continue
            set step "[$cell getName] $master to [dict get $shorter $master]"
            $cell swapMaster [[ord::get_db] findMaster [dict get $shorter $master]]
            break
          }
          foreach candidate [list $upper_driver $driver] {
            if {$step ne ""} break
            if {$candidate eq "NULL"} continue
            set cell [$candidate getInst]
            set size [lsearch -exact $::clock_buffer_sizes [[$cell getMaster] getName]]
            if {$size < 0 || $size == [llength $::clock_buffer_sizes] - 1} continue
            set feed [driver_of [[$cell findITerm A] getNet]]
            if {$feed eq "NULL" || ![string match sg13g2_buf_* [[[$feed getInst] getMaster] getName]]} continue
            set larger [lindex $::clock_buffer_sizes [expr {$size + 1}]]
            set step "[$cell getName] [[$cell getMaster] getName] to $larger"
            $cell swapMaster [[ord::get_db] findMaster $larger]
          }
          if {$step eq ""} {
            puts $handle [format "round %d: %s %.3f ns late, no net above to take and no buffer to strengthen" \
              $round $name $offset]
            continue
          }
          puts $handle [format "round %d: %s %.3f ns late, %s" $round $name $offset $step]
          incr moved
        }
      }
    }
    if {!$moved} break
  }
  uplevel #0 $update
  set final {}
  foreach inst [port_registers] {
    lassign [clock_of [pin_name [$inst findITerm CLK]]] clock time
    dict lappend final $clock $time
  }
  dict for {clock times} $final {
    set centre [mean $times]
    set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $centre)}}]]
    puts $handle [format "%s: mean %.3f ns, largest distance from it %.3f ns" $clock $centre $spread]
  }
  close $handle
  puts [read [open $report]]
}

# SLOW LEAF NETS
# Register clock pins whose slew at the slow corner is over the limit. The
# net's driver, where it is a buf_1 to buf_8, takes the next size up (one
# step a call); where it is a buf_16 or no buffer, a buf_8 at the centre of
# the slow pins takes them. Run r32 ended with 84 ps at the typical corner
# (0.139 ns at the slow one) on three registers of a leaf net that a buf_4
# drove across 140 x 136 um; r31 ended with 78 ps.
set ::clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc strengthen_clock_leaves {report limit} {
  set block [ord::get_db_block]
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clock_pin [sta::sta_to_db_pin $pin]
    set inst [$clock_pin getInst]
    if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[$clock_pin getNet] eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend slow [[$clock_pin getNet] getName] [list $clock_pin $slew]
    }
  }
  set sizes $::clock_buffer_sizes
  set handle [open $report w]
  puts $handle "register clock pins over $limit ns at the slow corner: [dict size $slow] leaf nets"
  set index 0
  set resized 0
  set added 0
  dict for {name sinks} $slow {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set worst [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set size [lsearch -exact $sizes $master]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      set larger [lindex $sizes [expr {$size + 1}]]
      [$driver getInst] swapMaster [[ord::get_db] findMaster $larger]
      puts $handle [format "%-60s %d pins, worst %.3f ns: %s %s to %s" $name [llength $sinks] $worst \
        [[$driver getInst] getName] $master $larger]
      incr resized
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [pin_xy [lindex $sink 0]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {round($x / [llength $sinks])}]
    set y [expr {round($y / [llength $sinks])}]
    while {[$block findInst clock_slew_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_slew_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_slew_buffer_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach sink $sinks {
      set clock_pin [lindex $sink 0]
      $clock_pin disconnect
      $clock_pin connect $output
    }
    puts $handle [format "%-60s %d pins, worst %.3f ns: clock_slew_buffer_%d (driver %s)" $name [llength $sinks] \
      $worst $index [expr {$master eq "" ? "none" : $master}]]
    incr added
  }
  puts $handle "leaf drivers resized $resized, clock buffers added $added"
  close $handle
  puts [read [open $report]]
}

# SIDES OF MACRO ROWS
# A gate whose registers lie on both sides of a macro row gets one buffer
# for each side, at the middle of that side's registers, so that the tree
# below it crosses the row once. The tree builder otherwise mixes the two
# sides in its leaf clusters, and their wires detour round the macros (run
# r10: a records channel's registers spread 1 ns on routed wires).
proc macro_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

proc row_side {rows y} {
  set side 0
  foreach span [dict keys $rows] {
    if {$y > [lindex $span 1]} {
      incr side
    }
  }
  return $side
}

# Whether a macro of a row between two sides stands across x.
proc row_blocks {rows low high x} {
  foreach span [lsort -integer -index 0 [dict keys $rows]] {
    set side [row_side $rows [lindex $span 1]]
    if {$side < $low || $side >= $high} continue
    foreach range [dict get $rows $span] {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        return 1
      }
    }
  }
  return 0
}

# GATES ON THE FAR SIDE OF A MACRO ROW
# Global placement sets a clock gate where its enable logic pulls it, which
# can be across a macro row from its registers. The clock then runs to the
# gate and back across the row, and the branch arrives late: on run r31 the
# register block's SB gate stood north of SB_S, 530 um from its 47
# registers, 39 of them south of the row, and they arrived 0.9 to 1.1 ns
# after the mean of core_clk, far past what the repair rounds can trim.
# Before the tree is built, such a gate moves to the middle of its largest
# group of registers by side, and detailed placement legalizes it. Gates
# held at the clock entry (FIRM) stay. The enable path grows instead, and
# repair sees it against the gate's own clock, which is early.
proc move_gates_across_rows {report} {
  set block [ord::get_db_block]
  set rows [macro_rows]
  set handle [open $report w]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$gate getMaster] getName]]} continue
    if {[$gate getPlacementStatus] in {FIRM LOCKED}} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sides {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_xy $iterm] x y
      dict lappend sides [row_side $rows $y] [list $iterm $x $y]
    }
    if {![dict size $sides]} continue
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap side [dict keys $sides] \
      {list $side [llength [dict get $sides $side]]}]] 0 0]
    lassign [pin_xy $output] x y
    set here [row_side $rows $y]
    if {$here == $largest} continue
    lassign [centre [dict get $sides $largest]] cx cy
    if {![row_blocks $rows [expr {min($here, $largest)}] [expr {max($here, $largest)}] $x]
        && ![row_blocks $rows [expr {min($here, $largest)}] [expr {max($here, $largest)}] $cx]} continue
    lassign [$gate getLocation] lx ly
    $gate setLocation [expr {$lx + $cx - $x}] [expr {$ly + $cy - $y}]
    $gate setPlacementStatus PLACED
    incr moved
    puts $handle [format "%-50s moved from (%.0f, %.0f) to (%.0f, %.0f), beside %d of its %d sinks" [$gate getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] \
      [llength [dict get $sides $largest]] [tcl::mathop::+ {*}[lmap side [dict keys $sides] {llength [dict get $sides $side]}]]]
  }
  puts $handle "clock gates moved across a macro row to their registers: $moved"
  close $handle
  puts [read [open $report]]
  return $moved
}

proc split_gate_sides {report {minimum 4}} {
  set block [ord::get_db_block]
  set rows [macro_rows]
  set handle [open $report w]
  set made 0
  foreach gate [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sides {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match {sg13g2_*lgcp_*} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [pin_xy $iterm] x y
      dict lappend sides [row_side $rows $y] [list $iterm $x $y]
    }
    set large [lsort -integer [lmap side [dict keys $sides] \
      {expr {[llength [dict get $sides $side]] >= $minimum ? $side : [continue]}}]]
    set blocked 0
    foreach low [lrange $large 0 end-1] high [lrange $large 1 end] {
      set x [expr {([lindex [centre [dict get $sides $low]] 0] + [lindex [centre [dict get $sides $high]] 0]) / 2}]
      if {[row_blocks $rows $low $high $x]} {
        set blocked 1
      }
    }
    if {!$blocked} continue
    foreach side $large {
      set group [dict get $sides $side]
      lassign [centre $group] x y
      set name side_[regsub -all {[^A-Za-z0-9]} [$gate getName] _]_$side
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      incr made
      puts $handle [format "%-50s side %d %4d registers at (%.0f, %.0f)" [$gate getName] $side [llength $group] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  puts $handle "side buffers: $made"
  close $handle
  puts [read [open $report]]
  return $made
}

# SKEW ON EXTRACTED PARASITICS
# The branches are balanced on placement estimates, and some end far from
# the rest once routed (run r12: the register block's SB data registers at
# 3.67 to 3.90 ns across u_sb_s, lane 0's product registers from 2.54 ns,
# while 98% of the core_clk registers lay within 2.80 to 3.49 ns). On the
# extracted parasitics of a routed round, each leaf net whose registers lie
# more than $half ns from their clock's median arrival at the slow corner is
# brought back by the cells of its own branch:
# - late: a balance cell above it (branch_delay_*) goes, where every register
#   below that cell stays within the band; then the leaf net's registers move
#   up to the net above, where that net then stays within the fanout limit and the
#   leaf's driver is a tree buffer (never a gate or an SRAM tap). Where the
#   joined net would span more than 250 um, the leaf's driver is fed from
#   the net above its parent instead, so its loads keep their short net
#   (run r19: lane 0's product registers at both corners of the south row
#   joined on one net 1.6 mm wide, 226 ps of clock slew).
# - late gate: a clock gate whose registers' mean still lies past the band
#   sheds levels as at the tree stage (shorten_late_branches), three steps
#   at most;
# - early: buf_2 steps at the leaf net's driver, about 0.12 ns each, at most
#   three, where no register of the net then passes the upper edge.
# The arrivals are kept by bookkeeping (the delay of each cell removed or
# added) within the pass; the repair and the next round's extraction see
# the result.
proc registers_below {inst arrivals} {
  set found {}
  set queue {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      lappend queue [$out getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[dict exists $arrivals $load]} {
        lappend found $load
        continue
      }
      set cell [$load getInst]
      if {[is_tree_cell $cell] || [string match {sg13g2_*lgcp_*} [[$cell getMaster] getName]]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc cell_delay {inst} {
  set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
  return [expr {[arrival "[$inst getName]/$output" slow] - [arrival "[$inst getName]/$input" slow]}]
}

# A tree buffer leaves the design and its loads join the net that drove it.
# remove_buffers stops with GRT-0703 on routed nets during an incremental
# global route, so the cell goes in the database, and the wires of the
# joined net go with it so that the router draws it again.
proc remove_tree_cell {cell} {
  set above [[$cell findITerm A] getNet]
  set below [[$cell findITerm X] getNet]
  if {[$above getWire] ne "NULL"} {
    odb::dbWire_destroy [$above getWire]
  }
  set loads {}
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $above
  }
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $below
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Width of the net that a leaf's loads would join: the larger side of the
# box round its driver and the sinks of both nets.
proc joined_span {above net} {
  set xs {}
  set ys {}
  set driver [[driver_of $net] getInst]
  foreach iterm [concat [$above getITerms] [$net getITerms]] {
    if {[$iterm getInst] eq $driver} continue
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc trim_branch_skew {report {half 0.35}} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set arrivals {}
  set clock_of {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match {sg13g2_*lgcp_*} [$master getName]]} continue
      dict set arrivals $iterm [expr {[dict get $corners slow] * 1e9}]
      dict set clock_of $iterm $clock
    }
  }
  set medians {}
  foreach clock [lsort -unique [dict values $clock_of]] {
    set times [lsort -real [dict values [dict filter $arrivals script {iterm time} {expr {[dict get $clock_of $iterm] eq $clock}}]]]
    dict set medians $clock [lindex $times [expr {[llength $times] / 2}]]
    puts $handle [format "before: %-8s %5d registers, %.3f to %.3f ns, median %.3f ns" $clock [llength $times] \
      [lindex $times 0] [lindex $times end] [dict get $medians $clock]]
  }
  set leaves {}
  dict for {iterm time} $arrivals {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set removed 0
  set moved 0
  set hopped 0
  set steps 0
  set wide [expr {250 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

  # Late leaf nets, latest first.
  set order [lsort -real -decreasing -index 1 [lmap {name pins} $leaves \
    {list $name [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]}]]
  foreach entry $order {
    set pins [dict get $leaves [lindex $entry 0]]
    set clock [dict get $clock_of [lindex $pins 0]]
    set high [expr {[dict get $medians $clock] + $half}]
    set low [expr {[dict get $medians $clock] - $half}]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
    if {$latest <= $high} continue
    # Balance cells above the leaf net.
    set net [[lindex $pins 0] getNet]
    while {$latest > $high && $net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set input [$cell findITerm [expr {[$cell findITerm A] ne "NULL" ? "A" : "CLK"}]]
      if {$input eq "NULL"} break
      set above [$input getNet]
      if {[string match {branch_delay_*} [$cell getName]] && [sink_count $above] - 1 + [sink_count $net] <= $::fanout_limit} {
        set delay [cell_delay $cell]
        set below [registers_below $cell $arrivals]
        set earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $arrivals $pin}]]
        if {$earliest - $delay >= $low} {
          set name [$cell getName]
          remove_tree_cell $cell
          foreach pin $below {
            dict set arrivals $pin [expr {[dict get $arrivals $pin] - $delay}]
          }
          set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
          puts $handle [format "late  %-56s removed %s (%.3f ns, %d registers below)" [lindex $entry 0] $name $delay [llength $below]]
          incr removed
          set net [[lindex $pins 0] getNet]
          continue
        }
      }
      set net $above
    }
    # The leaf's registers up one net, twice at most.
    foreach round {1 2} {
      if {$latest <= $high} break
      set net [[lindex $pins 0] getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match {sg13g2_buf_*} [[$cell getMaster] getName]] || [string match {sram_tap_*} [$cell getName]]} break
      set above [[$cell findITerm A] getNet]
      if {[llength [$above getBTerms]] || [sink_count $above] - 1 + [sink_count $net] > $::fanout_limit} break
      set delay [cell_delay $cell]
      set below [registers_below $cell $arrivals]
      set earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $arrivals $pin}]]
      if {$earliest - $delay < $low} break
      if {[joined_span $above $net] > $wide} {
        set parent [driver_of $above]
        if {$parent eq "NULL"} break
        set parent [$parent getInst]
        if {![string match {sg13g2_buf_*} [[$parent getMaster] getName]] || [string match {sram_tap_*} [$parent getName]]} break
        set grand [[$parent findITerm A] getNet]
        if {[llength [$grand getBTerms]] || [sink_count $grand] + 1 > $::fanout_limit} break
        set delay [cell_delay $parent]
        if {$earliest - $delay < $low} break
        foreach wired [list $above $grand] {
          if {[$wired getWire] ne "NULL"} {
            odb::dbWire_destroy [$wired getWire]
          }
        }
        [$cell findITerm A] disconnect
        [$cell findITerm A] connect $grand
        set name [$cell getName]
        set past [$parent getName]
        if {![sink_count $above]} {
          [$parent findITerm A] disconnect
          [$parent findITerm X] disconnect
          odb::dbInst_destroy $parent
          odb::dbNet_destroy $above
        }
        foreach pin $below {
          dict set arrivals $pin [expr {[dict get $arrivals $pin] - $delay}]
        }
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
        puts $handle [format "late  %-56s %s moved up past %s (%.3f ns, %d registers)" [lindex $entry 0] $name $past $delay [llength $below]]
        incr hopped
        continue
      }
      set name [$cell getName]
      remove_tree_cell $cell
      foreach pin $below {
        dict set arrivals $pin [expr {[dict get $arrivals $pin] - $delay}]
      }
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
      puts $handle [format "late  %-56s moved up past %s (%.3f ns, %d registers)" [lindex $entry 0] $name $delay [llength $below]]
      incr moved
    }
  }

  # Late gates: a gate whose registers' mean still lies past the band sheds
  # levels as at the tree stage (shorten_late_branches), three steps at most.
  set shed 0
  foreach gate [$block getInsts] {
    if {![string match {sg13g2_*lgcp_*} [[$gate getMaster] getName]]} continue
    if {[$gate getPlacementStatus] in {FIRM LOCKED}} continue
    set below [registers_below $gate $arrivals]
    if {![llength $below]} continue
    set clock [dict get $clock_of [lindex $below 0]]
    set high [expr {[dict get $medians $clock] + $half}]
    foreach round {1 2 3} {
      set mean [mean [lmap pin $below {dict get $arrivals $pin}]]
      if {$mean <= $high} break
      set step [hop_gate_up $gate]
      if {[llength $step]} {
        set affected $below
      } else {
        set step [collapse_below_gate $gate $arrivals]
        set affected [lindex $step 2]
      }
      if {![llength $step]} break
      foreach pin $affected {
        dict set arrivals $pin [expr {[dict get $arrivals $pin] - [lindex $step 1]}]
      }
      puts $handle [format "late  gate %-51s mean %.3f ns: %s (%.3f ns, %d registers)" [$gate getName] $mean \
        [lindex $step 0] [lindex $step 1] [llength $affected]]
      incr shed
    }
  }

  # Early leaf nets, earliest first. A leaf net that also drives gates or
  # tree cells is left alone.
  set serial 0
  while {[$block findInst skew_step_$serial] ne "NULL"} {
    incr serial
  }
  set leaves {}
  dict for {iterm time} $arrivals {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set order [lsort -real -index 1 [lmap {name pins} $leaves \
    {list $name [tcl::mathfunc::min {*}[lmap pin $pins {dict get $arrivals $pin}]]}]]
  foreach entry $order {
    set pins [dict get $leaves [lindex $entry 0]]
    set clock [dict get $clock_of [lindex $pins 0]]
    set high [expr {[dict get $medians $clock] + $half}]
    set low [expr {[dict get $medians $clock] - $half}]
    set earliest [lindex $entry 1]
    if {$earliest >= $low} break
    set net [[lindex $pins 0] getNet]
    if {[sink_count $net] != [llength $pins]} continue
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
    set count [expr {min(3, int(ceil(($low - $earliest) / 0.12)), int(floor(($high - $latest) / 0.12)))}]
    if {$count < 1} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [buffer_net $net sg13g2_buf_2 skew_step_$serial $x $y]
      incr serial
    }
    foreach pin $pins {
      dict set arrivals $pin [expr {[dict get $arrivals $pin] + 0.12 * $count}]
    }
    puts $handle [format "early %-56s %d buf_2 steps (%.3f ns early, %d registers)" [lindex $entry 0] $count \
      [expr {$low - $earliest}] [llength $pins]]
    incr steps $count
  }
  foreach clock [dict keys $medians] {
    set times [lsort -real [dict values [dict filter $arrivals script {iterm time} {expr {[dict get $clock_of $iterm] eq $clock}}]]]
    puts $handle [format "after (by bookkeeping): %-8s %.3f to %.3f ns" $clock [lindex $times 0] [lindex $times end]]
  }
  puts $handle "balance cells removed $removed, leaf drivers removed $moved, leaf drivers moved up $hopped, steps on late gates $shed, buf_2 steps added $steps"
  close $handle
  puts [read [open $report]]
}

# ROOT GATE ENABLES
# The core_clk root gates stand at the clock entry, clocked soon after the
# port, and their enables come from the units' registers, clocked after the
# whole tree. These are plain timing paths across the die: the worst setup
# path to each gate's enable, one line a gate, and the worst path in full.
proc report_root_enables {report} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![is_full_rate $net]} continue
    lappend pins "[$inst getName]/GATE"
  }
  if {![llength $pins]} {
    fail "no clock gate on a full-rate net"
  }
  set handle [open $report w]
  puts $handle "root gates on full-rate clock nets: [llength $pins]"
  close $handle
  report_checks -path_delay max -to [get_pins $pins] -group_path_count [llength $pins] -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -to [get_pins $pins] -fields {slew cap fanout} -digits 3 >> $report
}

# ROOT GATES AT THE CLOCK ENTRY
# The core_clk root gates: every clock gate whose clock pin hangs on the
# core_clk port net, before the tree is built, or on a full-rate net of its
# tree after.
proc core_root_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![is_full_rate $net]} continue
    set port_net $net
    while {![llength [$port_net getBTerms]]} {
      set port_net [[[[driver_of $port_net] getInst] findITerm A] getNet]
    }
    if {[lsearch -exact [lmap bterm [$port_net getBTerms] {$bterm getName}] core_clk] >= 0} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 20} {
    fail "[llength $gates] clock gates hang on core_clk, where 20 root gates are expected"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Root gates whose units lie round the sequencer stand beside the
# sequencer's phase counter instead, at the far end of the free-running
# branch, which runs there at full rate in any case. Their enables come from
# the sequencer's registers, which missed setup at the entry by up to
# 0.84 ns (trial t6), and the far end sees the clock about 0.5 ns later.
proc far_root_gate {inst} {
  return [regexp {^u_(sequencer|registers|ingress|twiddle|lane1|sb_s|sb_b)\.} [$inst getName]]
}

# The SB macro gates stand on that branch 300 um above the entry, in the
# middle channel that the SB macros' pins face, where its first repeater
# stands. At the entry the SB_S gate's enable, from the store's access
# registers, missed setup by 0.15 ns on the routed database of the second
# release run (r18), where the gate saw the clock 0.2 ns after the port.
proc middle_root_gate {inst} {
  return [regexp {^u_sb_[sb]\.} [$inst getName]]
}

# The entry's root gates stand in the lane 0 channel above the core_clk
# pin, on the first rows above every blockage over the pin (the south macro
# row and its pin-side halo), and the far ones at the phase counter. Both
# groups stand in four columns 12 um apart. Placement then legalizes them.
proc gate_block {gates x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {round(3.78 * $dbu)}]
  set columns 4
  set index 0
  foreach inst $gates {
    set column [expr {$index % $columns}]
    $inst setLocation [expr {$x + round((($column - ($columns - 1) / 2.0) * 12 - 5) * $dbu)}] \
      [expr {$y + ($index / $columns) * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
  }
}

proc place_root_gates {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {round(3.78 * $dbu)}]
  lassign [clock_entry core_clk] entry_x entry_y
  set entry_y [$core yMin]
  set moved 1
  while {$moved} {
    set moved 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$entry_x >= [$box xMin] && $entry_x <= [$box xMax] && $entry_y >= [$box yMin] && $entry_y < [$box yMax]} {
        set entry_y [$box yMax]
        set moved 1
      }
    }
  }
  set entry_y [expr {[$core yMin] + int(ceil(double($entry_y - [$core yMin]) / $row_height)) * $row_height + $row_height}]
  set phase {}
  foreach inst [$block getInsts] {
    if {[string match {u_sequencer.phase*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend phase [list $inst {*}[pin_xy [$inst findITerm CLK]]]
    }
  }
  if {![llength $phase]} {
    fail "no phase counter register found"
  }
  lassign [centre $phase] far_x far_y
  set gates [core_root_gates]
  set near [lmap inst $gates {expr {[far_root_gate $inst] ? [continue] : $inst}}]
  set middle [lmap inst $gates {expr {[middle_root_gate $inst] ? $inst : [continue]}}]
  set far [lmap inst $gates {expr {[far_root_gate $inst] && ![middle_root_gate $inst] ? $inst : [continue]}}]
  gate_block $near $entry_x $entry_y
  gate_block $middle $entry_x [expr {$entry_y + round(300 * $dbu / $row_height) * $row_height}]
  gate_block $far $far_x [expr {$far_y + 2 * $row_height}]
  puts [format "root clock gates: %d set at the core_clk entry (%.1f, %.1f um), %d 300 um above it, %d at the phase counter (%.1f, %.1f um)" \
    [llength $near] [expr {$entry_x / double($dbu)}] [expr {$entry_y / double($dbu)}] [llength $middle] \
    [llength $far] [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]]
  return $gates
}

# FULL-RATE PART OF CORE_CLK
# The tree builder spans each net's sinks with an H-tree of buf_8 cells: for
# the 20 gates within 40 um of the entry it made two levels of five buf_8,
# and for the free-running registers a tree over the die from the entry to
# the sequencer (trial t5: 0.10 and 0.17 mW at full rate). Both run at full
# rate, so they are rebuilt by hand from the smallest cells that meet the
# slew limit.

# Tree cells below a net, down to the first pin that is no tree cell's.
proc tree_below {net} {
  set cells {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst] && [$inst getName] ne "core_free_clock"} {
        lappend cells $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $cells $sinks]
}

proc destroy_tree_cells {cells} {
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm X] getNet]
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $cell
  }
  return $nets
}

# Nets left with no pin once their cells and sinks are gone.
proc destroy_empty_nets {nets} {
  foreach net $nets {
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

proc new_clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  return $output
}

# A spine: the sinks below a net, in groups within the fanout limit (gates no wider
# than 150 um), each behind a buf_4 at its centre, fed from the nearest of a row
# of buf_4 repeaters, 300 um apart, that runs from the net's driver to the
# farthest group, along y first and then x.
proc build_spine {net prefix handle} {
  global fanout_limit
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [tree_below $net] cells sinks
  set nets [destroy_tree_cells $cells]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [pin_xy $driver] root_x root_y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found root_x root_y
  }
  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lappend items [list $iterm {*}[pin_xy $iterm]]
  }
  destroy_empty_nets $nets

  # Gates and registers never share a group: a register group is a subtree
  # of its own and gets one delay chain, where registers beside gates each
  # took one (trial t8: eleven delay cells for the seven registers at the
  # phase counter). Registers within 150 um of the net's driver and the
  # others are grouped apart, by count alone, so that the fewest chains
  # serve them (trial t9: a bound of 250 um split strobe_q from the phase
  # counter); the fanout split below them comes after the chain.
  set gate_items {}
  set register_items {}
  foreach item $items {
    if {[string match {sg13g2_*lgcp_*} [[[[lindex $item 0] getInst] getMaster] getName]]} {
      lappend gate_items $item
    } else {
      lappend register_items $item
    }
  }
  set near_items {}
  set far_items {}
  foreach item $register_items {
    if {abs([lindex $item 1] - $root_x) + abs([lindex $item 2] - $root_y) < 150 * $dbu} {
      lappend near_items $item
    } else {
      lappend far_items $item
    }
  }
  set groups [concat [location_groups $gate_items $fanout_limit [expr {150 * $dbu}]] \
    [location_groups $near_items $fanout_limit] [location_groups $far_items $fanout_limit]]
  set groups [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]

  # The row of repeaters toward the farthest group.
  set far {}
  foreach group $groups {
    lassign [centre $group] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {![llength $far] || $distance > [lindex $far 0]} {
      set far [list $distance $x $y]
    }
  }
  lassign $far length far_x far_y
  set taps [list [list $net $root_x $root_y]]
  set steps [expr {int(floor($length / (300.0 * $dbu)))}]
  set dy [expr {$far_y - $root_y}]
  set tap_net $net
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {300.0 * $dbu * $step}]
    if {$along <= abs($dy)} {
      set x $root_x
      set y [expr {$root_y + ($dy < 0 ? -$along : $along)}]
    } else {
      set y $far_y
      set x [expr {$root_x + ($far_x < $root_x ? -1 : 1) * ($along - abs($dy))}]
    }
    set tap_net [new_clock_cell sg13g2_buf_4 ${prefix}_$step $x $y $tap_net]
    lappend taps [list $tap_net $x $y]
  }

  # Each group from the nearest tap.
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set best {}
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $tap_net]
      }
    }
    set group_net [new_clock_cell sg13g2_buf_4 ${prefix}_group_[incr index] $x $y [lindex $best 1]]
    foreach item $group {
      [lindex $item 0] connect $group_net
    }
  }
  puts $handle [format "%s: %d tree cells removed, %d sinks in %d groups, %d repeaters over %.0f um" \
    [$net getName] [llength $cells] [llength $items] $index $steps [expr {$length / double($dbu)}]]
}

proc rebuild_full_rate {report} {
  global fanout_limit
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $report w]
  set port_net [root_net core_clk]

  # Entry: the pin net drives the free-running branch's buffer and one
  # buf_2 for each group of gates within the fanout limit.
  lassign [tree_below $port_net] cells sinks
  set nets [destroy_tree_cells $cells]
  set gates {}
  foreach iterm $sinks {
    $iterm disconnect
    if {[[$iterm getInst] getName] eq "core_free_clock"} {
      $iterm connect $port_net
    } else {
      lassign [pin_xy $iterm] x y
      lappend gates [list $iterm $x $y]
    }
  }
  destroy_empty_nets $nets
  set serial 0
  foreach group [location_groups $gates $fanout_limit] {
    lassign [centre $group] x y
    set net [new_clock_cell sg13g2_buf_2 entry_clock_[incr serial] $x $y $port_net]
    foreach item $group {
      [lindex $item 0] connect $net
    }
  }
  puts $handle "entry: [llength $cells] tree cells removed, [llength $gates] gates on $serial buf_2"

  # Free-running branch of core_clk and the whole axi_clk tree.
  set free_net [[[$block findInst core_free_clock] findITerm X] getNet]
  build_spine $free_net free_clock $handle
  build_spine [root_net axi_clk] axi_spine $handle
  close $handle
  puts [read [open $report]]
}

# LEAF BUFFERS ACROSS A MACRO ROW
# The tree builder can leave a leaf buffer on the far side of a macro row
# from every sink it drives, so that its net detours round the row (release
# run r18: a buf_8 south of SB_S drove eight register block flops north of
# it, 276 ps of slew against 150). Such a buffer moves to the centre of its
# sinks, and the single wire from its parent crosses the row instead. Only
# the tree builder's own buffers (clkbuf_*) are moved.
proc pull_leaf_buffers {report} {
  set block [ord::get_db_block]
  set rows [macro_rows]
  set handle [open $report w]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst] || ![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set sides {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_xy $iterm] x y
      lappend sinks [list $iterm $x $y]
      dict set sides [row_side $rows $y] 1
    }
    if {![llength $sinks] || [dict size $sides] != 1} continue
    lassign [pin_xy $output] x y
    set here [row_side $rows $y]
    set there [lindex [dict keys $sides] 0]
    if {$here == $there} continue
    lassign [centre $sinks] cx cy
    set low [expr {min($here, $there)}]
    set high [expr {max($here, $there)}]
    if {![row_blocks $rows $low $high $x] || ![row_blocks $rows $low $high $cx]} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
    puts $handle [format "%-50s moved from (%.0f, %.0f) to (%.0f, %.0f), %d sinks" [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [llength $sinks]]
  }
  puts $handle "leaf buffers moved to their sinks' side of a macro row: $moved"
  close $handle
  puts [read [open $report]]
}
