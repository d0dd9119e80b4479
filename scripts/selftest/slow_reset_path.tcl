read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Sixteen delay cells after core_ack, which the core reset clears and the AXI
# front end samples, make its clear path into axi_clk miss by several ns.
set flop NULL
foreach inst [$block getInsts] {
  if {[string first u_registers.core_ack [$inst getName]] == 0 && [$inst findITerm RESET_B] ne "NULL"} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  puts "no flop named u_registers.core_ack"
  exit 1
}
set output [$flop findITerm Q]
set net [$output getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {$iterm ne $output} {
    lappend loads $iterm
  }
}
lassign [$output getAvgXY] found x y
for {set k 0} {$k < 16} {incr k} {
  set cell [odb::dbInst_create $block $master slow_reset_$k]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block slow_reset_net_$k]
  [$cell findITerm X] connect $net
}
foreach load $loads {
  $load disconnect
  $load connect $net
}
puts "planted 16 delay cells between [$flop getName] and its [llength $loads] loads"
write_db $::env(SELFTEST_OUTPUT)
