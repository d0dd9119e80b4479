set out [lindex $argv 0]

# LIMITS
# Standard-cell power of each search workload against fine scan, and the
# share of pins that the activity must reach.
set limits {coarse 15.0 hover 40.0}
set min_annotated_pct 95.0

proc load {file} {
  set handle [open $file]
  set values {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  close $handle
  return $values
}

set names {workload "fine scan" hover "hover search" coarse "coarse search"}
set misses 0
puts [format "%-14s %10s %10s %10s %10s %10s %10s %12s" workload "cells mW" sequential combin. clock \
  "macros mW" "total mW" "annotated"]
foreach test {workload hover coarse} {
  set values [load $out/$test.result]
  set pins [expr {[dict get $values annotated] + [dict get $values unannotated]}]
  set share [expr {$pins ? 100.0 * [dict get $values annotated] / $pins : 0.0}]
  dict set power $test [dict get $values cells_mw]
  puts [format "%-14s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %7.1f%% of %d" [dict get $names $test] \
    [dict get $values cells_mw] [dict get $values sequential_mw] [dict get $values combinational_mw] \
    [dict get $values clock_mw] [dict get $values macro_mw] [dict get $values total_mw] $share $pins]
  if {$share < $min_annotated_pct} {
    puts "MISS: the $test activity reaches only [format %.1f $share]% of the pins"
    incr misses
  }
}

puts ""
set fine [dict get $power workload]
dict for {test limit} $limits {
  set ratio [expr {$fine > 0 ? 100.0 * [dict get $power $test] / $fine : 1e9}]
  set verdict [expr {$ratio <= $limit ? "met" : "MISS"}]
  puts [format "%-6s / fine  %6.1f%%  (at most %.0f%%)  %s" $test $ratio $limit $verdict]
  if {$ratio > $limit} {
    incr misses
  }
}
exit [expr {$misses ? 1 : 0}]
