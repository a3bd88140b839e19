# Writes the [power] sources of the top's sign-off configuration from the M9
# straps of its power grid: bumps at a pitch of 50 um per rail in x and y,
# VSS 25 um from VDD in both, and a feed point every 2 um along each strap
# under a bump's 16 um pad.
# Run: SCE_DB=DATABASE SCE_OUTPUT=FILE openroad -exit -no_init scripts/bump_sources.tcl
set database $::env(SCE_DB)
set output $::env(SCE_OUTPUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set pitch 50.0
set pad 16.0
set step 2.0

# BUMP ROWS
# The rows of both rails are centred on the die, VDD first.
set rows [expr {int(floor(($die_height - $pitch / 2) / $pitch)) + 1}]
set first [expr {($die_height - ($rows - 1) * $pitch - $pitch / 2) / 2}]
set row_start [dict create VDD $first VSS [expr {$first + $pitch / 2}]]

# STRAPS
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {![llength $straps]} { error "bump_sources: no M9 straps on $net_name" }

  # FEED POINTS
  set points {}
  foreach strap $straps {
    lassign $strap x bottom top
    for {set row 0} {$row < $rows} {incr row} {
      set centre [expr {[dict get $row_start $net_name] + $row * $pitch}]
      for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $step}]} {
        set y [expr {$centre + $offset}]
        if {$y < $bottom || $y > $top} continue
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "bump_sources: $net_name [llength $straps] straps, $rows rows, [llength $points] points"
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}

set file [open $output w]
puts $file [join $lines \n]
close $file
