set netlist $::env(POWER_NETLIST)
set saif $::env(POWER_SAIF)
set spef $::env(POWER_SPEF)
set result $::env(POWER_RESULT)
set scope TOP/power_ratios_harness/bench/dut
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# TYPICAL CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design emr_demod

# CLOCKS, LOADS AND PARASITICS
set ::env(SIGNOFF_MODE) func
read_sdc constraints/emr_demod.sdc
if {$spef ne ""} {
  read_spef $spef
}

# ACTIVITY
read_saif -scope $scope $saif
report_activity_annotation > $result.annotation
set annotated 0
set unannotated -1
set handle [open $result.annotation]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^saif\s+(\d+)} $line -> count]} {
    set annotated $count
  }
}
close $handle
if {$unannotated < 0} {
  puts "MISS: report_activity_annotation gave no count of unannotated pins"
  exit 1
}

# POWER BY GROUP
# Standard cells are every group but the macros and pads.
report_power -digits 6 > $result.power
set groups {}
set handle [open $result.power]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set groups $group $watts
  }
}
close $handle
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "MISS: report_power has no $group row"
    exit 1
  }
}

# The macro row must hold every SRAM, or the standard-cell figure would
# carry some of their power.
set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
report_power -instances $macro_cells -digits 6 > $result.macros
set macro_sum 0.0
set handle [open $result.macros]
foreach line [split [read $handle] "\n"] {
  set number {[0-9.]+e[+-][0-9]+}
  if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+($number)\\s+\\S+\$" $line -> watts]} {
    set macro_sum [expr {$macro_sum + $watts}]
  }
}
close $handle
set macro [dict get $groups Macro]
if {[llength $macro_cells] != 8 || abs($macro_sum - $macro) > 0.01 * $macro + 1e-9} {
  puts "MISS: the Macro row ($macro W) is not the sum of the [llength $macro_cells] SRAMs ($macro_sum W)"
  exit 1
}

set cells [expr {[dict get $groups Total] - $macro - [dict get $groups Pad]}]
set handle [open $result w]
puts $handle [format "cells_mw %.4f" [expr {$cells * 1e3}]]
puts $handle [format "macro_mw %.4f" [expr {$macro * 1e3}]]
puts $handle [format "total_mw %.4f" [expr {[dict get $groups Total] * 1e3}]]
foreach group {Sequential Combinational Clock} {
  puts $handle [format "[string tolower $group]_mw %.4f" [expr {[dict get $groups $group] * 1e3}]]
}
puts $handle "annotated $annotated"
puts $handle "unannotated $unannotated"
close $handle
