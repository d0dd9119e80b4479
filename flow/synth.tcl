yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir $::env(FLOW_OUT)
set macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# LIBRARY VIEWS
# The kit's cells and the SRAMs are black boxes here. The clock gates that the
# RTL instantiates stay as they are, so are never remapped.
read_liberty -lib -overwrite $cell_lib
foreach macro $macros {
  read_liberty -lib -overwrite $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
set slang_args [list --top emr_demod -D SYNTHESIS --ignore-assertions -G BINS=$::env(BINS)]
foreach macro [concat $macros sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo] {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top emr_demod

# GENERIC SYNTHESIS
# Carry chains map to Kogge-Stone prefix adders. ABC cannot restructure the
# default ripple carry, which left the lane and divider adders over 1.5 ns
# short at placement.
synth -top emr_demod -flatten -run :fine
synth -top emr_demod -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Name each flop after the register bit it holds, so that equivalence and
# timing reports read in RTL terms.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
# The platform keeps these out of mapping: latch gates are only instantiated,
# and the double-drive reset flop has no scan twin.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# Delay-oriented mapping at the core period. The script has no buffering step,
# so ABC inserts no buffers and repair_design does the buffering on placed cells.
# The period reaches map, upsize and dnsize only through {D}: without it, area
# recovery relaxes every cone to the longest path and adders come out as
# ripple chains.
set period_ps [expr {round($::env(CORE_PERIOD_NS) * 1000)}]
abc -D $period_ps -constr $constraints -liberty $cell_lib {*}$dont_use \
  -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

# REPORTS
tee -o $out_dir/reports/synth_check.txt check -mapped
set stat_libs [list -liberty $cell_lib]
foreach macro $macros {
  lappend stat_libs -liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$stat_libs

# Cell counts without buffers and ties, as the size target counts them.
package require json
set handle [open $out_dir/reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set design [dict get $stat design]
set by_type [dict get $design num_cells_by_type]
set groups {macros 0 clock_gates 0 flops 0 buffers 0 inverters 0 ties 0 other 0}
dict for {type count} $by_type {
  switch -glob -- $type {
    RM_IHPSG13_* { dict incr groups macros $count }
    sg13g2_slgcp_* { dict incr groups clock_gates $count }
    sg13g2_*df* { dict incr groups flops $count }
    sg13g2_buf_* { dict incr groups buffers $count }
    sg13g2_inv_* { dict incr groups inverters $count }
    sg13g2_tie* { dict incr groups ties $count }
    default { dict incr groups other $count }
  }
}
set total [dict get $design num_cells]
set cells [expr {$total - [dict get $groups macros]}]
set logic [expr {$cells - [dict get $groups buffers] - [dict get $groups ties]}]
set area [dict get $design area]
set macro_area 0.0
foreach macro $macros {
  if {[dict exists $by_type $macro]} {
    set handle [open $sram_dir/lib/${macro}_slow_1p08V_125C.lib]
    regexp -line {^\s*area\s*:\s*([0-9.]+)} [read $handle] -> unit_area
    close $handle
    set macro_area [expr {$macro_area + $unit_area * [dict get $by_type $macro]}]
  }
}
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle "CELLS (BINS = $::env(BINS))"
puts $handle [format "%-28s %8d" "logic cells (no buffers, ties)" $logic]
puts $handle [format "%-28s %8d" "standard cells" $cells]
dict for {group count} $groups {
  puts $handle [format "  %-26s %8d" $group $count]
}
puts $handle [format "%-28s %8d" "all instances" $total]
puts $handle [format "%-28s %12.1f um2" "standard cell area" [expr {$area - $macro_area}]]
puts $handle [format "%-28s %12.1f um2" "macro area" $macro_area]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
