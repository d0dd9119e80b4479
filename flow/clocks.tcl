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
