source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/../flow/clocks.tcl

set odb $::env(CHECK_INPUT)
if {![file exists $odb]} {
  fail "clock_report: no database '$odb'"
}
load_corners $odb
set block [ord::get_db_block]

# PARASITICS
# The routed database is extracted afresh, with the rules and the corner
# scales that sign-off uses.
set spef $reports/clock_report.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_corner_spefs $spef
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set lines {}
set misses {}

# INSERTION DELAY AND SKEW
# Over every register clock pin of each tree, SRAMs aside. The skew targets
# at the slow corner come from the specification.
set specification [file join [file dirname [info script]] .. doc specification.rst]
set text [read [open $specification]]
set skew_targets {}
foreach clock {core_clk axi_clk} {
  if {![regexp -line "^$clock skew target\\s+(\[0-9.\]+) ns" $text -> target]} {
    fail "clock_report: no skew target for $clock in $specification"
  }
  dict set skew_targets $clock $target
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
lappend lines [format "%-9s %-5s %9s %8s %8s %8s %8s" tree corner registers min_ns mean_ns max_ns skew_ns]
foreach clock {core_clk axi_clk} {
  if {![dict exists $latencies $clock]} {
    fail "clock_report: $clock reaches no register"
  }
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-9s %-5s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] \
      $low [mean $times] $high [expr {$high - $low}]]
    if {$low <= 0.0} {
      lappend misses "$clock has no built tree at the $corner corner"
    }
    if {$corner eq "slow" && $high - $low > [dict get $skew_targets $clock]} {
      lappend misses [format "%s skew %.3f ns at the slow corner, over its target of %.2f ns" \
        $clock [expr {$high - $low}] [dict get $skew_targets $clock]]
    }
  }
}

# SRAM CLOCK LEAD
# Each SRAM's clock pin against the mean clock arrival of its read data
# registers. About 0.5 ns is wanted at the slow corner, and the SRAM must
# still lead at the fast one.
lappend lines ""
lappend lines [format "%-32s %9s %10s %10s" macro registers slow_lead fast_lead]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers [read_registers $macro]
  set clock_pin [$macro findITerm A_CLK]
  if {![llength $registers] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend misses "[$macro getName] has no clocked read data register"
    continue
  }
  set leads {}
  foreach corner {slow fast} {
    set register_arrival [mean [lmap register $registers {arrival "[$register getName]/CLK" $corner}]]
    lappend leads [expr {$register_arrival - [arrival [pin_name $clock_pin] $corner]}]
  }
  lassign $leads slow_lead fast_lead
  lappend lines [format "%-32s %9d %10.3f %10.3f" [$macro getName] [llength $registers] $slow_lead $fast_lead]
  if {$slow_lead < 0.3 || $slow_lead > 0.8} {
    lappend misses [format "%s leads by %.3f ns at the slow corner, not 0.3 to 0.8" [$macro getName] $slow_lead]
  }
  if {$fast_lead <= 0.0} {
    lappend misses [format "%s trails its read data registers at the fast corner" [$macro getName]]
  }
}

# BALANCE BETWEEN THE TREES
# Registers on the paths between core_clk and axi_clk. The trees are set in
# steps of one root buffer, about 0.12 ns at the slow corner, so they must
# agree within 0.15 ns.
lappend lines ""
foreach corner {slow fast} {
  lassign [tree_means $corner] core_mean axi_mean core_count axi_count
  lappend lines [format "crossing registers at %s: core_clk %.3f ns (%d), axi_clk %.3f ns (%d), apart %.3f ns" \
    $corner $core_mean $core_count $axi_mean $axi_count [expr {abs($core_mean - $axi_mean)}]]
  if {abs($core_mean - $axi_mean) > 0.15} {
    lappend misses [format "the trees differ by %.3f ns at the crossing registers at the %s corner" \
      [expr {abs($core_mean - $axi_mean)}] $corner]
  }
}

lappend lines ""
foreach miss $misses {
  lappend lines "MISS: $miss"
}
lappend lines [expr {[llength $misses] ? "FAIL" : "PASS"}]
set handle [open $reports/clock_report.txt w]
puts $handle "database $odb"
puts $handle [join $lines "\n"]
close $handle
puts [read [open $reports/clock_report.txt]]
file delete $spef
exit [expr {[llength $misses] > 0}]
