source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
set_thread_count 4

set route_dir $flow_out/route
load_corners $flow_out/eco_edited.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SPARE DIODES
# Connections that the antenna rounds made in the scratch design.
set handle [open $route_dir/diodes.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    fail "eco finish: diode line '$line' names no object"
  }
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}
close $handle

# WIRING OF THE CHANGED NETS
# The routed nets' DEF statements are encoded into the database as the DEF
# reader would encode them, so that every other net keeps its own wire.
set handle [open $route_dir/routed.def]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  fail "eco finish: $route_dir/routed.def has no NETS section"
}
set body [string range $text [expr {[string first "\n" $text [expr {$start + 1}]] + 1}] $end]

proc def_name {name} {
  return [string map {\\ {}} $name]
}

proc encode_wire {net tokens} {
  global tech block
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set index 0
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW" || $index == 0} {
      set layer_name [lindex $tokens [expr {$token eq "NEW" ? $index + 1 : $index}]]
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        fail "eco finish: net [$net getName] names layer $layer_name"
      }
      $encoder newPath $layer ROUTED
      incr index [expr {$token eq "NEW" ? 2 : 1}]
    } elseif {$token eq "("} {
      set close [lsearch -start $index -exact $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          fail "eco finish: net [$net getName] uses via or keyword $token, which the database lacks"
        }
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Released nets that blocked a changed net's pin and were routed again.
set released {}
if {[file exists $route_dir/released_nets.txt]} {
  set handle [open $route_dir/released_nets.txt]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set released $name 1
    }
  }
  close $handle
}

set routed 0
foreach entry [regexp -all -inline -line -- {^\s*- [^\n]*(?:\n(?!\s*- )[^\n]*)*} $body] {
  set entry [string trim $entry]
  set routing_at [string first "+ ROUTED" $entry]
  set head [string range $entry 0 [expr {$routing_at < 0 ? [string length $entry] : $routing_at - 1}]]
  set name [lindex [split [string trim $head] " "] 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "eco finish: routed net $name is not in the edited database"
  }
  if {[$net getSigType] in {POWER GROUND}} continue

  # The routed net must have exactly the pins that the edits gave it.
  set def_pins {}
  foreach {all inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
    lappend def_pins [expr {$inst eq "PIN" ? "PIN/$pin" : "[def_name $inst]/$pin"}]
  }
  set db_pins {}
  foreach iterm [$net getITerms] {
    lappend db_pins [def_name [pin_name $iterm]]
  }
  foreach bterm [$net getBTerms] {
    lappend db_pins "PIN/[$bterm getName]"
  }
  if {[lsort $def_pins] ne [lsort $db_pins]} {
    fail "eco finish: net $name has other pins in the scratch design than in the edited database"
  }
  if {[$net getWire] ne "NULL"} {
    if {![dict exists $released $name]} {
      fail "eco finish: net $name kept a wire through the edits"
    }
    odb::dbWire_destroy [$net getWire]
  }
  if {$routing_at < 0} continue
  set tokens [string map {";" ""} [string range $entry [expr {$routing_at + 8}] end]]
  encode_wire $net $tokens
  incr routed
}
puts "eco finish: wiring of $routed nets encoded"

# FINAL DATABASE
write_db $flow_out/eco.odb
write_def $flow_out/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_out/eco.v

# PARASITICS
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_corner_spefs $flow_out/eco.spef

# TIMING
# Worst setup paths of each clock at the slow corner, and hold at the fast
# corner, in functional mode.
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/eco_$corner.spef
}
set_propagated_clock [all_clocks]
timing_summary eco
foreach clock {core_clk axi_clk} {
  report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $reports/eco_setup_$clock.txt
  report_checks -path_delay min -scenes fast -path_group $clock -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $reports/eco_hold_$clock.txt
}
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 200 -format end > $reports/eco_setup_endpoints.txt
report_checks -path_delay min -scenes {slow fast} -slack_max 0 -group_path_count 200 -format end \
  > $reports/eco_hold_endpoints.txt

# HOLD ON THE CHANGED NETS
# Every hold miss at the fast corner on a path through a changed net is
# listed with the net at its endpoint, for a delay cell of a spare cluster
# in front of that pin. The flow then edits and routes once more.
set handle [open $flow_out/changed_nets.txt]
set load_pins {}
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [pin_name $iterm]]
      if {$pin ne "" && $pin ne "NULL"} {
        lappend load_pins $pin
      }
    }
  }
}
close $handle
set misses {}
if {[llength $load_pins]} {
  foreach path [find_timing_paths -path_delay min -scenes fast -through $load_pins -slack_max 0 \
    -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    set name [get_full_name $pin]
    set net [sta::sta_to_db_net [sta::Pin_net $pin]]
    dict set misses $name [list [$net getName] [sta::time_sta_ui [$path slack]]]
  }
}
set handle [open $reports/eco_hold_misses.txt w]
set json [open $flow_out/hold_fixes.json w]
puts $handle "hold misses at the fast corner on paths through changed nets: [dict size $misses]"
set entries {}
dict for {name entry} $misses {
  lassign $entry net slack
  puts $handle [format "%-56s %-40s %8.3f ns" $name $net $slack]
  lappend entries [format {  {"pin": "%s", "net": "%s", "slack": %.4f}} [string map {\\ {}} $name] [string map {\\ {}} $net] $slack]
}
puts $json "\[\n[join $entries ",\n"]\n\]"
close $json
close $handle
puts [read [open $reports/eco_hold_misses.txt]]

# GDS
set python $::env(PYTHON_EXE)
if {[catch {exec $python [file dirname [info script]]/stream_gds.py $flow_out/eco.def $flow_out/eco.gds} message]} {
  fail "eco finish: streaming the GDS: $message"
}
puts $message
