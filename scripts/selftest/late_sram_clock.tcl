read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Eight delay cells in front of the first state SRAM's clock pins make it
# trail its read data registers.
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} break
}
set net [[$macro findITerm A_CLK] getNet]
set pins {}
foreach iterm [$net getITerms] {
  if {[$iterm getInst] eq $macro} {
    lappend pins $iterm
  }
}
lassign [[$macro findITerm A_CLK] getAvgXY] found x y
for {set k 0} {$k < 8} {incr k} {
  set cell [odb::dbInst_create $block $master late_clock_$k]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$k]
  [$cell findITerm X] connect $net
}
foreach pin $pins {
  $pin disconnect
  $pin connect $net
}
puts "planted 8 delay cells before the clock pins of [$macro getName]"
write_db $::env(SELFTEST_OUTPUT)
