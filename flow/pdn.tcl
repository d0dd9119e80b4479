source [file dirname [info script]]/setup.tcl

read_db $flow_out/floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under every row, horizontal Metal5 straps, and vertical
# TopMetal1 straps that are the block's supply pins. A ring in the margin
# joins the strap ends. Nothing is drawn on TopMetal2.
# The rails reach TopMetal1 through stacked vias, whose Metal5 pads are 1.64 um
# tall. Each Metal5 strap therefore lies in the middle of a row, 1.2 um wide,
# so that it clears the pads of the rails on both sides.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 39.09 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4 across the whole macro. Metal5
# straps cross them every 18.9 um and reach the TopMetal1 straps above.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -macro -name sram -instances $srams -voltage_domains CORE \
  -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 18.9 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
check_grid
check_supplies

foreach swire_net {VDD VSS} {
  set net [$block findNet $swire_net]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net $swire_net has a shape on TopMetal2"
      }
    }
  }
}

save_stage pdn
