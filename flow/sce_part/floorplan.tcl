proc core_size {cell_area macro_area} {
  global utilization growth aspect
  set area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
  set width [expr {sqrt($area * $aspect)}]
  return [list $width [expr {$area / $width}]]
}

# Each pair stands back to back, R0 on the west and MY on the east, so
# that both pin edges face a logic strip.
proc place_pair {pair x y} {
  lassign $pair west east
  set width [dbu [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width}] $y] -orientation MY
  return [expr {2 * $width}]
}

proc place_macros {} {
  global logic_strip halo
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[dbu [$core xMin]] + $logic_strip}]
  set y [dbu [$core yMin]]
  foreach {west east} [macros_of fakeram_256x128] {
    set x [expr {$x + [place_pair [list $west $east] $x $y] + $logic_strip}]
  }
  set score [macros_of fakeram7_256x32]
  set height [dbu [[[lindex $score 0] getMaster] getHeight]]
  place_pair [lrange $score 0 1] $x $y
  place_pair [lrange $score 2 3] $x [expr {$y + $height + 2 * $halo}]
}

proc place_ports {} {
  global pin_band pin_layers
  set die [[ord::get_db_block] getDieArea]
  set width [dbu [$die xMax]]
  set height [dbu [$die yMax]]
  set low [expr {$height - $pin_band}]
  place_pin -pin_name clk -layer [lindex $pin_layers 0] -pin_size {0.144 0.024} \
    -location [list $width [expr {$height - $pin_band / 2}]] -force_to_die_boundary
  set others {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getName] ne "clk"} { lappend others [$port getName] }
  }
  set_io_pin_constraint -pin_names $others -region right:$low-$height
  place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:* -exclude right:0-$low
}
