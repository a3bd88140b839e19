# RAIL ENDS
# The followpin rails end where the rows end, at the halos of macros and
# partitions. Where the first M5 stripe pair inside a row segment lies far
# from the segment's end, the rails between are fed from one side only: in
# partition runs R3 and R4 a clock leaf buffer on such a 5.3 um stub (east of
# store macro 1, and east of score bank 0) read 6 mV of drop, 0.89% against
# the 0.75% allowed, while the average drop was 0.08 mV.
#
# rail_end_stripes adds a stripe pair, inset um inside the rows, at each row
# end with more than max_stub um of rail to the first pair of the core grid's
# M5 stripes (width, spacing, pitch and offset as add_pdn_stripe takes them,
# the offset to the first stripe's centre from the core's west edge).
proc rail_end_stripes {grid width spacing pitch offset max_stub inset extend} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / $dbu}]
  set core_x1 [expr {[$core xMax] / $dbu}]
  # The pair's west edge for stripe k, and its full width.
  set first [expr {$core_x0 + $offset - $width / 2.0}]
  set pair [expr {2 * $width + $spacing}]
  set starts {}
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    if {$x0 > $core_x0 + 0.01} { lappend starts $x0 }
    if {$x1 < $core_x1 - 0.01} { lappend ends $x1 }
  }
  set added {}
  foreach start [lsort -unique -real $starts] {
    # The first pair that lies at least 0.1 um inside the segment.
    set k [expr {int(ceil(($start + 0.1 - $first) / $pitch))}]
    set stub [expr {$first + $k * $pitch - $start}]
    if {$stub > $max_stub} { lappend added [expr {$start + $inset}] $start $stub }
  }
  foreach end [lsort -unique -real $ends] {
    set k [expr {int(floor(($end - 0.1 - $pair - $first) / $pitch))}]
    set stub [expr {$end - ($first + $k * $pitch + $pair)}]
    if {$stub > $max_stub} { lappend added [expr {$end - $inset - $pair}] $end $stub }
  }
  foreach {x edge stub} $added {
    # Centred on the M5 track grid of 0.048 um, as the core grid's stripes are.
    set centre [expr {round(($x + $width / 2.0 - $core_x0) / 0.048) * 0.048}]
    puts [format "rail_end_stripes: row end at %.3f um had a %.2f um rail stub; pair added at offset %.3f um" \
      $edge $stub $centre]
    add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch $pitch \
      -offset $centre -number_of_straps 1 {*}[expr {$extend ? "-extend_to_boundary" : ""}]
  }
}
