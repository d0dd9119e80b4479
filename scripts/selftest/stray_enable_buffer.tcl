source [file dirname [info script]]/../../flow/setup.tcl

# One buf_1 between a tree buffer and the test enable of the first gate, as
# the extracted rounds' fanout repair strung them in run r10.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} break
}
set pin [$inst findITerm SCE]
set net [$pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] fanout_planted]
$buffer setLocation {*}[$inst getLocation]
$buffer setPlacementStatus PLACED
set output [odb::dbNet_create $block fanout_planted]
$pin disconnect
$pin connect $output
[$buffer findITerm X] connect $output
[$buffer findITerm A] connect $net
write_db $::env(SELFTEST_OUTPUT)
