read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Two more delay cells in front of every driven SRAM input, twice the budget.
set index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [regexp {_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    for {set k 0} {$k < 2} {incr k} {
      set cell [odb::dbInst_create $block $master planted_delay_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block planted_delay_net_$index]
      [$cell findITerm X] connect $net
      incr index
    }
    $iterm connect $net
  }
}
puts "planted $index delay cells on SRAM inputs"
write_db $::env(SELFTEST_OUTPUT)
