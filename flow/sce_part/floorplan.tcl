proc core_size {cell_area macro_area} {
  global utilization growth aspect
  set area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
  set width [expr {sqrt($area * $aspect)}]
  return [list $width [expr {$area / $width}]]
}

# The strips share the core's width that the macros leave, so that the band
# of macros spans the core from edge to edge. With 22 um strips (run P9) the
# band ended 70 um short of the east edge, the placer put the store's read
# multiplexers in that corner beside the band, and their wires went round
# the band to the north (838 ps on one read-data wire). Each strip is at
# least logic_strip wide.
proc strip_width {} {
  global logic_strip
  set core [[ord::get_db_block] getCoreArea]
  set span [expr {[dbu [$core xMax]] - [dbu [$core xMin]]}]
  set wide [dbu [[[lindex [macros_of fakeram_256x128] 0] getMaster] getWidth]]
  set narrow [dbu [[[lindex [macros_of fakeram7_256x32] 0] getMaster] getWidth]]
  set width [expr {($span - 4 * $wide - 2 * $narrow) / 3.0 - 0.2}]
  if {$width < $logic_strip} {
    error "floorplan: strips of [format %.2f $width] um, under the $logic_strip um set"
  }
  return $width
}

# The store's macros 0 and 2 share their write data and read multiplexers,
# as do macros 1 and 3, and the four score banks share theirs. Each group
# faces one logic strip, so that no net of a group has to cross a macro: the
# macros block M1 to M4, and M2 and M4 are the only horizontal layers.
# From the outer (west) edge: macro 0 (MY), strip, macros 2 (R0) and 1 (MY)
# back to back, strip, macro 3 (R0) and score banks 0 and 2 (MY) back to
# back, strip, score banks 1 and 3 (R0).
proc place_macros {} {
  global halo strip_open
  set logic_strip [strip_width]
  puts [format "floorplan: strips of %.3f um" $logic_strip]
  set core [[ord::get_db_block] getCoreArea]
  set x [dbu [$core xMin]]
  set y [dbu [$core yMin]]
  lassign [macros_of fakeram_256x128] m0 m1 m2 m3
  set wide [dbu [[$m0 getMaster] getWidth]]
  place_macro -macro_name [$m0 getName] -location [list $x $y] -orientation MY
  set strips [list [list [expr {$x + $wide}] [expr {$x + $wide + $logic_strip}]]]
  set x [expr {$x + $wide + $logic_strip}]
  place_macro -macro_name [$m2 getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$m1 getName] -location [list [expr {$x + $wide}] $y] -orientation MY
  lappend strips [list [expr {$x + 2 * $wide}] [expr {$x + 2 * $wide + $logic_strip}]]
  set x [expr {$x + 2 * $wide + $logic_strip}]
  place_macro -macro_name [$m3 getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $wide}]
  lassign [macros_of fakeram7_256x32] b0 b1 b2 b3
  set narrow [dbu [[$b0 getMaster] getWidth]]
  set upper [expr {$y + [dbu [[$b0 getMaster] getHeight]] + 2 * $halo}]
  place_macro -macro_name [$b0 getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$b2 getName] -location [list $x $upper] -orientation MY
  lappend strips [list [expr {$x + $narrow}] [expr {$x + $narrow + $logic_strip}]]
  set x [expr {$x + $narrow + $logic_strip}]
  place_macro -macro_name [$b1 getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$b3 getName] -location [list $x $upper] -orientation R0

  # The strips carry the macros' pins and the wires that leave them to the
  # north. With cells in them, the placer tied both sides of a macro
  # together and global route overflowed over the macros. Soft blockages
  # keep the global placer out of all but the top strip_open um of each
  # strip, where a wire between two strips goes round the macros at little
  # cost; the legalizer may still use the rest.
  set top [expr {$upper + [dbu [[$b0 getMaster] getHeight]] + $halo - $strip_open}]
  foreach strip $strips {
    lassign $strip left right
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [um $left] [um $y] [um $right] [um $top]]
    $blockage setSoft
  }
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

  pin_band_keepout
}

# In release run R2 the port buffers stood east of the last M5 stripe pair
# (VDD at 217.16, VSS at 217.36 um), under the pin band, and the FF hold
# buffers west of it. Each port net crossed the stripes' via stacks twice,
# and the detailed route ended with a short to VDD on M4 and a spacing fault
# to VSS on M3 there (runs/r2_release.rst). A hard placement blockage over
# the pin band, from the core's east edge to pin_keepout um west of it,
# keeps every cell west of the stripes, so each port net crosses them once,
# on its pin's layer. The rows' end caps stay outside it.
proc pin_band_keepout {} {
  global pin_band pin_keepout
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set endcap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  set right [expr {[$core xMax] - [$endcap getWidth]}]
  set left [expr {$right - [um $pin_keepout]}]
  set top [$core yMax]
  set bottom [expr {[$die yMax] - [um $pin_band]}]
  odb::dbBlockage_create $block $left $bottom $right $top
  puts [format "floorplan: pin band keep-out %.3f to %.3f um by %.3f to %.3f um" \
    [dbu $left] [dbu $right] [dbu $bottom] [dbu $top]]
}
