source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
package require json
set_thread_count 4

set release $::env(ECO_RELEASE)
set edits_file $::env(ECO_EDITS)
foreach file [list $release/final.odb $edits_file] {
  if {![file exists $file]} {
    fail "eco: no $file"
  }
}
load_corners $release/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $edits_file]
set edits [json::json2dict [read $handle]]
close $handle
foreach key [dict keys $edits] {
  if {$key ni {eco reties cells flops rewires}} {
    fail "eco: unknown key '$key' in $edits_file"
  }
}
foreach key {reties cells flops rewires} {
  if {![dict exists $edits $key]} {
    dict set edits $key {}
  }
}

# SPARE KINDS
# Pins are listed inputs first, output last.
set kinds {
  sg13g2_nand2_2 {nand2 {A B} Y}
  sg13g2_nor2_2 {nor2 {A B} Y}
  sg13g2_inv_2 {inv {A} Y}
  sg13g2_buf_4 {buf {A} X}
  sg13g2_xor2_1 {xor2 {A B} X}
  sg13g2_mux2_2 {mux2 {A0 A1 S} X}
  sg13g2_a21oi_1 {a21oi {A1 A2 B1} Y}
  sg13g2_o21ai_1 {o21ai {A1 A2 B1} Y}
  sg13g2_dlygate4sd3_1 {delay {A} X}
  sg13g2_sdfrbp_1 {flop {D} Q}
  sg13g2_antennanp {diode {A} {}}
}
set kind_pins {}
dict for {master entry} $kinds {
  lassign $entry kind inputs output
  dict set kind_pins $kind [list $inputs $output]
}

# The reach of a patch cell: the spare that takes it lies within this
# distance of a released pin that it connects.
set reach_um 150.0
set fanout_limit 8

proc xy_of {object} {
  if {[string match *dbInst* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

proc distance_um {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# Names come without Verilog escapes. The database keeps the brackets of an
# escaped name behind backslashes, and a bus bit's without.
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [xy_of $iterm]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points [list $x $y]
  }
  return $points
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# FREE SPARES
# A spare is free while its output drives nothing and its inputs sit on the
# cluster's tie nets.
set free {}
set ties {0 {} 1 {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tielo" || $master eq "sg13g2_tiehi"} {
    dict lappend ties [expr {$master eq "sg13g2_tiehi"}] $inst
    continue
  }
  if {![dict exists $kinds $master]} continue
  lassign [dict get $kinds $master] kind inputs output
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] && [llength [$net getITerms]] == 1} continue
    if {[$iterm isInputSignal] && [string match spare_*_tielo* [$net getName]]} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set is_free 0
  }
  if {$is_free} {
    dict lappend free $kind $inst
  }
}

# PATCH CELLS
# Each patch cell and flop becomes one element with its kind, input
# references and output net name.
set elements {}
foreach cell [dict get $edits cells] {
  set kind [dict get $cell kind]
  if {![dict exists $kind_pins $kind] || $kind in {flop diode}} {
    fail "eco: patch cell [dict get $cell id] has an unknown kind '$kind'"
  }
  set inputs [lindex [dict get $kind_pins $kind] 0]
  set pins [dict get $cell pins]
  foreach pin $inputs {
    if {![dict exists $pins $pin]} {
      fail "eco: patch cell [dict get $cell id] leaves input $pin unconnected"
    }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $inputs} {
      fail "eco: patch cell [dict get $cell id] has no input $pin on a $kind"
    }
  }
  dict set elements [dict get $cell id] [dict create kind $kind pins $pins out [dict get $cell out]]
}
foreach flop [dict get $edits flops] {
  set pins [dict get $flop pins]
  if {[dict keys $pins] ne {D}} {
    fail "eco: patch flop [dict get $flop id] must give exactly its D input"
  }
  dict set elements [dict get $flop id] [dict create kind flop pins $pins out [dict get $flop out] \
    clock_as [dict get $flop clock_as] reset_as [dict get $flop reset_as] register [dict get $flop register]]
}

set out_names {}
dict for {id element} $elements {
  set name [dict get $element out]
  if {[find_net $name] ne "NULL"} {
    fail "eco: output net $name of $id already exists"
  }
  dict set out_names $id $name
}

proc check_ref {ref where} {
  global block out_names
  if {$ref in {const:0 const:1}} return
  if {[regexp {^net:(.+)$} $ref -> name]} {
    if {[find_net $name] eq "NULL"} {
      fail "eco: $where names net $name, which the released database lacks"
    }
    return
  }
  if {[regexp {^new:(.+)$} $ref -> id] && [dict exists $out_names $id]} return
  fail "eco: $where has a bad reference '$ref'"
}

dict for {id element} $elements {
  dict for {pin ref} [dict get $element pins] {
    check_ref $ref "$id/$pin"
  }
}
set rewires {}
foreach rewire [dict get $edits rewires] {
  set pin [dict get $rewire pin]
  set ref [dict get $rewire net]
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
    fail "eco: rewire pin '$pin' is not INSTANCE/PIN"
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    fail "eco: rewire pin $pin is not in the released database"
  }
  set iterm [$inst findITerm $pin_name]
  if {![$iterm isInputSignal]} {
    fail "eco: rewire pin $pin is not an input"
  }
  check_ref $ref "rewire of $pin"
  lappend rewires [list $iterm $ref]
}

# ANCHORS
# The fixed points that a patch element must reach: the pins of every
# released net that it reads, and every load pin that moves onto its output.
dict for {id element} $elements {
  set groups {}
  dict for {pin ref} [dict get $element pins] {
    if {[regexp {^net:(.+)$} $ref -> name]} {
      lappend groups [net_points [find_net $name]]
    }
  }
  foreach rewire $rewires {
    lassign $rewire iterm ref
    if {$ref eq "new:$id"} {
      lappend groups [list [xy_of $iterm]]
    }
  }
  if {[dict get $element kind] eq "flop"} {
    foreach role {clock_as reset_as} pin {CLK RESET_B} {
      set inst [find_inst [dict get $element $role]]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "eco: $role [dict get $element $role] of $id is not a released flop with a $pin net"
      }
      lappend groups [net_points [[$inst findITerm $pin] getNet]]
    }
  }
  dict set elements $id anchors $groups
  dict set elements $id groups $groups
}

# The worst distance from a spare to the nearest pin of each group, the sum
# over the groups, and the nearest group.
proc spare_reach {inst groups} {
  set here [xy_of $inst]
  set worst 0.0
  set total 0.0
  set nearest [expr {[llength $groups] ? 1e12 : 0.0}]
  foreach points $groups {
    set best 1e12
    foreach point $points {
      set best [expr {min($best, [distance_um $here $point])}]
    }
    set worst [expr {max($worst, $best)}]
    set total [expr {$total + $best}]
    set nearest [expr {min($nearest, $best)}]
  }
  return [list $worst $total $nearest]
}

# SPARE ASSIGNMENT
# Elements that read and drive only other patch elements are placed after
# their neighbours, next to them. In each round the element with the fewest
# free spares within reach goes first.
# A spare is within reach when it lies within reach of one of the released
# pins (anchors) that it connects: a patch gate that joins two distant nets
# needs one long wire wherever it stands. The sum of distances to every pin,
# the linked elements' spares included, ranks the candidates.
proc candidates {kind anchors groups} {
  global free taken reach_um
  set found {}
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {[dict exists $taken [$inst getName]]} continue
    lassign [spare_reach $inst $anchors] worst total nearest
    if {$nearest <= $reach_um} {
      lassign [spare_reach $inst $groups] farthest total
      lappend found [list $inst $total]
    }
  }
  return [lsort -real -index 1 $found]
}

set assigned {}
set taken {}
set order [dict keys $elements]
set progress 1
while {$progress} {
  set progress 0
  set pending {}
  foreach id $order {
    if {[dict exists $assigned $id]} continue
    set groups [dict get $elements $id anchors]
    dict for {other spare} $assigned {
      set linked [expr {"new:$other" in [dict values [dict get $elements $id pins]]}]
      if {"new:$id" in [dict values [dict get $elements $other pins]]} {
        set linked 1
      }
      if {$linked} {
        lappend groups [list [xy_of $spare]]
      }
    }
    dict set elements $id groups $groups
    if {[llength $groups]} {
      lappend pending [list $id [llength [candidates [dict get $elements $id kind] \
        [dict get $elements $id anchors] $groups]]]
    }
  }
  foreach entry [lsort -integer -index 1 $pending] {
    set id [lindex $entry 0]
    set found [candidates [dict get $elements $id kind] [dict get $elements $id anchors] \
      [dict get $elements $id groups]]
    if {[llength $found]} {
      set best [lindex $found 0 0]
      dict set assigned $id $best
      dict set taken [$best getName] $id
      set progress 1
    }
  }
}

# SPARES WITHIN REACH
set in_reach {}
set needed {}
dict for {id element} $elements {
  set kind [dict get $element kind]
  dict incr needed $kind
  if {![dict exists $in_reach $kind]} {
    dict set in_reach $kind {}
  }
  if {![llength [dict get $element groups]]} continue
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {[lindex [spare_reach $inst [dict get $element anchors]] 2] <= $reach_um} {
      dict set in_reach $kind [$inst getName] 1
    }
  }
}

# RE-TIES
# The loads of each version net move to the nearest spare tie net of the
# other value that has room for them under the fanout limit.
set tie_nets {}
proc tie_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [load_count [$iterm getNet]]
    }
  }
  return 0
}

proc nearest_tie {value points count} {
  global ties tie_nets
  set best {}
  set best_cost 1e12
  foreach inst [dict get $ties $value] {
    set name [$inst getName]
    set loads [expr {[dict exists $tie_nets $name] ? [dict get $tie_nets $name] : [tie_loads $inst]}]
    if {$loads + $count > $::fanout_limit} continue
    set cost 0.0
    foreach point $points {
      set cost [expr {max($cost, [distance_um [xy_of $inst] $point])}]
    }
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return {}
  }
  set name [$best getName]
  set loads [expr {[dict exists $tie_nets $name] ? [dict get $tie_nets $name] : [tie_loads $best]}]
  dict set tie_nets $name [expr {$loads + $count}]
  return [list $best $best_cost]
}

set retie_plan {}
set tie_room {0 {} 1 {}}
set tie_reach {0 {} 1 {}}
foreach retie [dict get $edits reties] {
  set net [find_net [dict get $retie net]]
  set value [dict get $retie value]
  if {$net eq "NULL" || $value ni {0 1}} {
    fail "eco: bad re-tie [dict get $retie net] to '$value'"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set points [lmap iterm $loads {xy_of $iterm}]
  foreach inst [dict get $ties $value] {
    if {[tie_loads $inst] + [llength $loads] > $fanout_limit} continue
    dict set tie_room $value [$inst getName] 1
    set cost 0.0
    foreach point $points {
      set cost [expr {max($cost, [distance_um [xy_of $inst] $point])}]
    }
    if {$cost <= $reach_um} {
      dict set tie_reach $value [$inst getName] 1
    }
  }
  dict incr needed tie$value
  set tie [nearest_tie $value $points [llength $loads]]
  lappend retie_plan [list $net $value $loads {*}$tie]
}

# SIZE REPORT
# Written before any edit, so that a patch that does not fit stops here.
set report $reports/eco_spares.txt
set handle [open $report w]
puts $handle "ECO [dict get $edits eco] on $release/final.odb"
puts $handle "reach: a patch cell's spare lies within [format %.0f $reach_um] um of a released pin that it connects"
puts $handle ""
puts $handle [format "%-8s %8s %16s %14s" kind needed free_in_reach free_in_design]
set short 0
foreach kind [lsort [dict keys $needed]] {
  set count [dict get $needed $kind]
  if {[regexp {^tie([01])$} $kind -> value]} {
    set reachable [dict size [dict get $tie_reach $value]]
    set total [dict size [dict get $tie_room $value]]
  } else {
    set reachable [dict size [dict get $in_reach $kind]]
    set total [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  }
  puts $handle [format "%-8s %8d %16d %14d" $kind $count $reachable $total]
}
puts $handle "(tie0 and tie1: re-ties to that value, against spare tie cells with room for the loads)"
puts $handle ""
puts $handle "PATCH CELLS"
foreach id $order {
  set kind [dict get $elements $id kind]
  if {[dict exists $assigned $id]} {
    set inst [dict get $assigned $id]
    lassign [xy_of $inst] x y
    puts $handle [format "%-10s %-6s %-26s at (%7.1f, %7.1f) released pin %6.1f um, patch pin %6.1f um" $id $kind \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [lindex [spare_reach $inst [dict get $elements $id anchors]] 0] \
      [lindex [spare_reach $inst [dict get $elements $id groups]] 0]]
  } else {
    puts $handle [format "%-10s %-6s no free spare within reach" $id $kind]
    incr short
  }
}
foreach id $order {
  if {[dict get $elements $id kind] eq "flop" && [dict exists $assigned $id]} {
    puts $handle "- [[dict get $assigned $id] getName] ($id, [dict get $elements $id register]) is not stitched into a scan chain: its SCD and SCE stay tied low"
  }
}
puts $handle ""
puts $handle "RE-TIES"
foreach plan $retie_plan {
  lassign $plan net value loads tie cost
  if {$tie eq ""} {
    puts $handle [format "%-32s to %d: no spare tie cell with room" [$net getName] $value]
    incr short
  } elseif {$cost > $reach_um} {
    puts $handle [format "%-32s to %d: nearest spare tie cell with room is %s, %.1f um from a load" \
      [$net getName] $value [$tie getName] $cost]
    incr short
  } else {
    puts $handle [format "%-32s to %d: %d loads onto %s, farthest load %.1f um" [$net getName] $value \
      [llength $loads] [$tie getName] $cost]
  }
}
puts $handle ""
puts $handle [expr {$short ? "FAIL: $short patch items have no free spare within reach" : "PASS: the patch fits the free spares within reach"}]
close $handle
puts [read [open $report]]
if {$short} {
  fail "eco: the patch does not fit the free spares within reach (see $report)"
}

# RECONNECTION
# Spare gates are dont_touch, and so are some released nets (the test-enable
# tree), so the flag is lifted around each connection and set back after.
set changed {}
set edit_lines {}
set released_loads {}

proc move_pin {iterm net} {
  global changed edit_lines released_loads
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach other [list $old $net] {
    if {$other ne "NULL" && ![dict exists $released_loads [$other getName]]} {
      dict set released_loads [$other getName] [load_count $other]
    }
  }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held_nets $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set changed [$net getName] 1
  }
  foreach other $held_nets {
    $other setDoNotTouch 1
  }
  $inst setDoNotTouch $held_inst
  lappend edit_lines [format "%-48s %-40s -> %s" [pin_name $iterm] \
    [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [expr {$net eq "NULL" ? "(open)" : [$net getName]}]]
}

proc tie_net {inst} {
  global block
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      set name [regsub {0$} [$inst getName] {}]
      if {[$block findNet $name] ne "NULL"} {
        fail "eco: the tie net $name of [$inst getName] exists already"
      }
      move_pin $iterm [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
  }
}

# Output nets first, so that every new: reference resolves.
dict for {id spare} $assigned {
  lassign [dict get $kind_pins [dict get $elements $id kind]] inputs output
  set net [odb::dbNet_create $block [dict get $out_names $id]]
  move_pin [$spare findITerm $output] $net
}

proc ref_net {ref iterm} {
  global block out_names
  if {[regexp {^net:(.+)$} $ref -> name]} {
    return [find_net $name]
  }
  if {[regexp {^new:(.+)$} $ref -> id]} {
    return [$block findNet [dict get $out_names $id]]
  }
  set value [string index $ref end]
  set current [$iterm getNet]
  if {$value == 0 && $current ne "NULL" && [string match spare_*_tielo* [$current getName]]} {
    return $current
  }
  set tie [nearest_tie $value [list [xy_of $iterm]] 1]
  if {$tie eq "" || [lindex $tie 1] > $::reach_um} {
    fail "eco: no spare tie cell of value $value with room lies within reach of [pin_name $iterm]"
  }
  return [tie_net [lindex $tie 0]]
}

dict for {id spare} $assigned {
  set element [dict get $elements $id]
  dict for {pin ref} [dict get $element pins] {
    set iterm [$spare findITerm $pin]
    set net [ref_net $ref $iterm]
    if {$net ne [$iterm getNet]} {
      move_pin $iterm $net
    }
  }
}

# SPARE FLOPS
# The clock comes from the leaf net of the flop named by clock_as while it
# has a free load. Otherwise another leaf of the same clock within reach with
# a free load is taken, the one whose arrival lies nearest, since the flop
# must stay in the skew band of the registers it talks to. The scan inputs stay tied low:
# a used spare flop is not stitched into a scan chain.
set timing_loaded 0
proc leaf_with_room {reference_pin spare} {
  global block release timing_loaded dbu
  set net [$reference_pin getNet]
  if {[load_count $net] < $::fanout_limit} {
    return $net
  }
  if {!$timing_loaded} {
    foreach corner {slow fast} {
      if {![file exists $release/final_$corner.spef]} {
        fail "eco: the clock leaf of [pin_name $reference_pin] is full, and $release/final_$corner.spef is missing"
      }
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach corner {slow fast} {
      read_spef -corner $corner $release/final_$corner.spef
    }
    set_propagated_clock [all_clocks]
    set timing_loaded 1
  }
  lassign [clock_of [pin_name $reference_pin]] clock target
  set best NULL
  set best_gap 1e12
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || [load_count $candidate] >= $::fanout_limit} continue
    set sink ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
        set sink $iterm
        break
      }
    }
    if {$sink eq ""} continue
    set near 0
    foreach point [net_points $candidate] {
      if {[distance_um [xy_of $spare] $point] <= $::reach_um} {
        set near 1
      }
    }
    if {!$near} continue
    lassign [clock_of [pin_name $sink]] other arrival
    if {$other ne $clock} continue
    set gap [expr {abs($arrival - $target)}]
    if {$gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    fail "eco: no $clock leaf net within reach of [$spare getName] has a free load"
  }
  puts [format "eco: leaf %s is full, %s is %.3f ns from it" [$net getName] [$best getName] $best_gap]
  return $best
}

# The reset net of reset_as, or the nearest other net below the same reset
# buffer tree with a free load.
proc reset_with_room {reference_pin spare} {
  set net [$reference_pin getNet]
  if {[load_count $net] < $::fanout_limit} {
    return $net
  }
  set root $net
  while {[set driver [driver_of $root]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best NULL
  set best_distance 1e12
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets candidate]
    set resets 0
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        set resets 1
      }
    }
    if {!$resets || [load_count $candidate] >= $::fanout_limit} continue
    foreach point [net_points $candidate] {
      set distance [distance_um [xy_of $spare] $point]
      if {$distance <= $::reach_um && $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    fail "eco: no reset net of [pin_name $reference_pin]'s tree has a free load within reach of [$spare getName]"
  }
  puts [format "eco: reset net %s is full, %s has a free load %.1f um away" [$net getName] [$best getName] $best_distance]
  return $best
}

dict for {id spare} $assigned {
  set element [dict get $elements $id]
  if {[dict get $element kind] ne "flop"} continue
  set clock_pin [[find_inst [dict get $element clock_as]] findITerm CLK]
  set reset_pin [[find_inst [dict get $element reset_as]] findITerm RESET_B]
  move_pin [$spare findITerm CLK] [leaf_with_room $clock_pin $spare]
  move_pin [$spare findITerm RESET_B] [reset_with_room $reset_pin $spare]
  foreach pin {SCD SCE} {
    set net [[$spare findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tielo* [$net getName]]} {
      fail "eco: spare flop [$spare getName] has $pin off its tie net"
    }
  }
}

# REWIRES AND RE-TIES
foreach rewire $rewires {
  lassign $rewire iterm ref
  move_pin $iterm [ref_net $ref $iterm]
}
foreach plan $retie_plan {
  lassign $plan net value loads tie cost
  set target [tie_net $tie]
  foreach iterm $loads {
    move_pin $iterm $target
  }
}

# CHANGED NETS
# Each must keep exactly one driver. Their wires go, so that only they are
# routed again.
set changed_nets {}
foreach name [lsort [dict keys $changed]] {
  set net [find_net $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr drivers -1
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "eco: net $name has $drivers drivers after the edits"
  }
  if {$loads > $fanout_limit && $loads > [dict get $released_loads $name]} {
    fail "eco: net $name has $loads loads after the edits, over the fanout limit of $fanout_limit"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}

set handle [open $reports/eco_edits.txt w]
puts $handle "pin moves: [llength $edit_lines]"
puts $handle [join $edit_lines "\n"]
puts $handle ""
puts $handle "nets to route again: [llength $changed_nets]"
puts $handle [join $changed_nets "\n"]
close $handle
puts [read [open $reports/eco_edits.txt]]

set handle [open $flow_out/spares_used.json w]
puts $handle "\{"
set lines {}
dict for {id spare} $assigned {
  lappend lines "  \"$id\": \"[$spare getName]\""
}
puts $handle [join $lines ",\n"]
puts $handle "\}"
close $handle

set handle [open $flow_out/changed_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle

write_db $flow_out/eco_edited.odb
write_def $flow_out/eco_edited.def
