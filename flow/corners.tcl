# The back end times the slow and the fast corner together, so that repair
# sees setup and hold at once. The SRAMs' fast view is characterized at -55 C.
set corner_views {
  slow slow_1p08V_125C  slow_1p08V_125C
  fast fast_1p32V_m40C  fast_1p32V_m55C
}

proc load_corners {odb} {
  global platform sram_dir macro_masters corner_views
  read_db $odb
  define_corners slow fast
  foreach {name cells macros} $corner_views {
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $macro_masters {
      read_liberty -corner $name $sram_dir/lib/${master}_$macros.lib
    }
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Worst setup and hold slack and total negative slack of each corner.
proc timing_summary {stage} {
  global reports
  set handle [open $reports/${stage}_timing.txt w]
  puts $handle [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup_wns [sta::worst_slack_scene $scene max]
    set hold_wns [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts $handle [format "%-6s %10.3f %10.3f %10.3f %10.3f" $name \
      [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
  }
  close $handle
  set text [read [open $reports/${stage}_timing.txt]]
  puts $text
  return $text
}
