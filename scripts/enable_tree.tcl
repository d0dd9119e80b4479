source [file dirname [info script]]/../flow/setup.tcl

set odb $::env(CHECK_INPUT)
if {$odb eq "" || ![file exists $odb]} {
  fail "enable_tree: no database '$odb'"
}
read_db $odb
set block [ord::get_db_block]

# GATE TEST ENABLES
# Each clock gate's test enable comes from the tree that placement built
# (sce_tree_*), or straight from the logic where a domain has too few gates
# for a tree. A buffer of any other name was strung there by repair.
set gates 0
set strays {}
foreach inst [$block getInsts] {
  if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    lappend strays "[$inst getName]: no net"
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    if {![llength [$net getBTerms]]} {
      lappend strays "[$inst getName]: no driver"
    }
    continue
  }
  if {[string match {sg13g2_buf_*} [[$driver getMaster] getName]] && ![string match {sce_tree_*} [$driver getName]]} {
    lappend strays "[$inst getName]: [$driver getName] ([[$driver getMaster] getName])"
  }
}

set report $reports/enable_tree.txt
file mkdir $reports
set handle [open $report w]
puts $handle "clock gates: $gates"
puts $handle "test enables driven by a buffer outside the built tree: [llength $strays]"
foreach stray [lrange $strays 0 19] {
  puts $handle "  $stray"
}
if {$gates == 0} {
  puts $handle "FAIL: no clock gate found"
} elseif {[llength $strays]} {
  puts $handle "FAIL"
} else {
  puts $handle "PASS"
}
close $handle
puts [read [open $report]]
if {$gates == 0 || [llength $strays]} {
  fail "enable_tree: [llength $strays] of $gates test enables off the built tree"
}
