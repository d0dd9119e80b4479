# FANOUT TREES
# Buffer trees built by location: for the synchronized resets, which reach
# every flop, and for clock nets over the kit's fanout limit of 8. The
# resizer's own fanout repair strings weak buffers one after another (seven
# buf_1 in a row on the core reset), which missed recovery by 1.3 ns.

set fanout_limit 8

# Reset tree nets keep one load free, so that a spare flop joined by a
# metal-only change stays within the limit on its reset net. Clock leaves
# are built at the full limit: at seven, the tree put one more level below
# the register block's SB gate and the skew trim could not join its late
# registers up, which left 1.25 ns of core_clk skew (run d1). Most leaves
# have loads free in any case (final_free_loads.txt).
set reset_fanout_limit 7

# Items {object x y} split into groups of at most $size, and no wider or
# taller than $span (in database units, 0 for no bound), by halving along the
# longer side of their bounding box.
proc location_groups {items size {span 0}} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || max($dx, $dy) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, $count * ($groups / 2) / $groups)}]
  return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
            [location_groups [lrange $sorted $cut end] $size $span]]
}

proc centre {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set count [llength $group]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

# Every load of the net (or only the pins named in $pins) moves below a tree
# of buffers, each driving at most $size pins ($fanout_limit unless given), placed at the centre
# of its loads. Level n of the tree (0 at the pins) uses the n-th master and
# spreads its loads no wider than the n-th span (in um), the last of each
# list standing for the levels above. A span of 0 sets no bound, and the
# levels past the span list have none. Returns the number of buffers made.
proc build_fanout_tree {net prefix masters {spans {}} {pins {}} {size 0}} {
  global fanout_limit
  set size [expr {$size ? $size : $fanout_limit}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[llength $pins] && [[$iterm getMTerm] getName] ni $pins} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  set made 0
  while 1 {
    set span [expr {$level < [llength $spans] ? round([lindex $spans $level] * [$block getDbUnitsPerMicron]) : 0}]
    set groups [location_groups $items $size $span]
    if {[llength $groups] <= 1} break
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group $groups {
      lassign [centre $group] x y
      set name ${prefix}_${level}_$index
      while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set name ${prefix}_${level}_[incr index]
      }
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType [$net getSigType]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr made
    }
    set items $next
    set pins {}
    incr level
  }
  return $made
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# The nets that drive a given input pin of many cells, traced back through
# buffers to the logic that drives them: the flops' asynchronous resets
# (RESET_B) and the clock gates' test enables (SCE), which are open during
# reset. Returns a dict of root net name to {net buffers pins}; tie cells are
# left out.
proc pin_roots {pin_name master_pattern} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set buffers {}
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      lappend buffers [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} continue
    set name [$net getName]
    if {![dict exists $roots $name]} {
      dict set roots $name [list $net {} 0]
    }
    lassign [dict get $roots $name] root known pins
    dict set roots $name [list $root [lsort -unique [concat $known $buffers]] [incr pins]]
  }
  return $roots
}

# Each root that reaches more than $min_pins pins loses the buffers that
# repair strung on it and gets a tree by location instead.
proc build_pin_trees {report pin_name master_pattern min_pins masters {spans {}} {size 0}} {
  set block [ord::get_db_block]
  set handle [open $report a]
  dict for {name entry} [pin_roots $pin_name $master_pattern] {
    lassign $entry net buffers pins
    if {$pins <= $min_pins} continue
    # remove_buffers strips every buffer of the design when its argument is
    # empty or matches nothing, so it only gets names that exist.
    set buffers [lmap buffer $buffers {expr {[$block findInst $buffer] ne "NULL" ? $buffer : [continue]}}]
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "root $name vanished while its buffers were removed"
    }
    set made [build_fanout_tree $net [string tolower $pin_name]_tree_[regsub -all {[^A-Za-z0-9]} $name _] \
                $masters $spans [list $pin_name] $size]
    puts $handle [format "%-40s %5d %s pins, %4d buffers removed, %4d tree buffers" $name $pins $pin_name \
      [llength $buffers] $made]
  }
  close $handle
  puts [read [open $report]]
}

# The clock nets: from each clock port down through buffers, delay cells,
# inverters and the clock inputs of clock gates, to the flops and SRAMs.
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {core_clk axi_clk} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match {sg13g2_*lgcp_*} $master] && $pin eq "CLK"))} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A net that clocks flops or SRAMs directly.
proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match {sg13g2_*lgcp_*} [[[$iterm getInst] getMaster] getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      return 1
    }
  }
  return 0
}

# How far a net's driving cell stands from the centre of its loads.
proc driver_distance {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend loads [list $iterm $load_x $load_y]
    }
  }
  if {![llength $loads]} {
    return 0
  }
  lassign [centre $loads] centre_x centre_y
  return [expr {max(abs($x - $centre_x), abs($y - $centre_y))}]
}

proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Clock nets over the fanout limit get a level of buffers by location below
# their driver, and so do nets that clock flops further than 150 um from
# each other or from their driver: the tree builder leaves the branches of
# small gated nets with a buffer that drives a few flops over several hundred
# microns of wire, whose clock slew at the typical corner was up to five
# times the 150 ps limit. Returns the number of nets changed.
proc split_clock_fanout {report} {
  global fanout_limit
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {150 * $dbu}]
  set split {}
  set moved {}
  foreach net [clock_nets] {
    set sinks [drives_clock_pins $net]
    if {[load_count $net] > $fanout_limit || ($sinks && [load_span $net] > $span)} {
      lappend split $net
    } elseif {$sinks && [driver_distance $net] > $span} {
      lappend moved $net
    }
  }
  set handle [open $report a]
  foreach net $split {
    set name [$net getName]
    set count [load_count $net]
    set width [expr {[load_span $net] / double($dbu)}]
    set made [build_fanout_tree $net clock_split_[regsub -all {[^A-Za-z0-9]} $name _] \
                {sg13g2_buf_4 sg13g2_buf_8} [expr {[drives_clock_pins $net] ? $span / double($dbu) : 0}]]
    puts $handle [format "%-50s %4d loads over %6.1f um, %3d buffers" $name $count $width $made]
  }
  foreach net $moved {
    set name [$net getName]
    set distance [expr {[driver_distance $net] / double($dbu)}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    lassign [centre $loads] x y
    set buffer clock_near_[regsub -all {[^A-Za-z0-9]} $name _]
    set index 0
    while {[$block findInst $buffer] ne "NULL"} {
      set buffer clock_near_[regsub -all {[^A-Za-z0-9]} $name _]_[incr index]
    }
    buffer_net $net sg13g2_buf_4 $buffer $x $y
    puts $handle [format "%-50s %4d loads %6.1f um from their driver, 1 buffer beside them" $name \
      [llength $loads] $distance]
  }
  close $handle
  puts "clock nets split for fanout or span: [llength $split], given a buffer beside their loads: [llength $moved]"
  return [expr {[llength $split] + [llength $moved]}]
}

# A port's net that meets anything but one buffer gets a buffer beside the
# pin, so that the chip top sees one known cell at every port.
proc buffer_port {name master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - round(4 * $dbu))}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - round(4 * $dbu))}]
  set cell_name port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    return 0
  }
  # The port keeps its own net; the logic moves to a new net behind the buffer.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
  set inner [odb::dbNet_create $block ${cell_name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# The nets between each root and the given pins, through buffers, the root's
# own net aside. Marked dont_touch, they keep the tree's shape: the
# extracted rounds' fanout repair otherwise strings weak buffers at its
# leaves (run r10: a buf_1 driving 452 fF of test enables, 2.2 ns).
proc protect_pin_trees {pin_name master_pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      dict set nets [$net getName] $net
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
  puts "[dict size $nets] $pin_name tree nets set dont_touch"
  return [dict size $nets]
}
