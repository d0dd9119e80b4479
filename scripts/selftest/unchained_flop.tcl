source [file dirname [info script]]/../../flow/setup.tcl

# One functional flop, chosen beside the spares, loses its clock and its
# place in the chain: its clock and scan input go to a spare cluster's low
# tie, and the flop after it takes its scan input from the flop before. The
# spares' exception is by name, so it must not cover this flop.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tie NULL
foreach net [$block getNets] {
  if {[string match spare_*_tielo0_net [$net getName]]} {
    set tie $net
    break
  }
}
if {$tie eq "NULL"} {
  fail "no spare tie net in $::env(CHECK_INPUT)"
}
set chosen NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set output [[$inst findITerm Q] getNet]
  set input [[$inst findITerm SCD] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set followers [lmap iterm [$output getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
  }]
  if {[llength $followers] == 1 && [[[lindex $followers 0] getInst] getName] ne [$inst getName]} {
    set chosen $inst
    break
  }
}
if {$chosen eq "NULL"} {
  fail "no chained flop with a single follower"
}
set follower [lindex $followers 0]
$follower disconnect
$follower connect $input
foreach pin {SCD CLK} {
  [$chosen findITerm $pin] disconnect
  [$chosen findITerm $pin] connect $tie
}
puts "planted: [$chosen getName] unclocked and out of its chain, [[$follower getInst] getName] follows the flop before"
write_db $::env(SELFTEST_OUTPUT)
