source [file dirname [info script]]/../flow/setup.tcl

set netlist $::env(CHECK_INPUT)
if {$netlist eq "" || ![file exists $netlist]} {
  fail "gated_flops: no netlist '$netlist'"
}
read_physical_views
read_timing_views
read_verilog $netlist
link_design emr_demod
set block [ord::get_db_block]

# The clock of each flop is followed back through the tree's buffers, delay
# cells and inverters: to a clock gate's output, or else to a port or other
# logic.
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_*lgcp_*} $master]} {
      return gate
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return undriven
}

# Spare flops are counted apart by their name: their clocks are tied low
# until a metal-only change uses one, so they are neither gated nor free.
set counts {gate 0 port 0 logic 0 undriven 0}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    incr spares
    continue
  }
  if {[$master isBlock] || [string match {sg13g2_*lgcp_*} [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} continue
  dict incr counts [clock_source [$clock getNet]]
}
set flops [tcl::mathop::+ {*}[dict values $counts]]
if {!$flops} {
  fail "gated_flops: no flop in $netlist"
}
set share [expr {100.0 * [dict get $counts gate] / $flops}]

set handle [open $reports/gated_flops.txt w]
puts $handle "netlist $netlist"
puts $handle [format "flops %d, behind a clock gate %d, from a clock port %d, from other logic %d, undriven %d" \
  $flops [dict get $counts gate] [dict get $counts port] [dict get $counts logic] [dict get $counts undriven]]
puts $handle [format "spare flops, clock tied low, not counted: %d" $spares]
puts $handle [format "gated share %.1f%%, at least 90%% required" $share]
set passed [expr {$share >= 90.0}]
puts $handle [expr {$passed ? "PASS" : "FAIL: under 90% of the flops are gated"}]
close $handle
puts [read [open $reports/gated_flops.txt]]
exit [expr {!$passed}]
