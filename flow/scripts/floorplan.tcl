source [file join [file dirname [info script]] common.tcl]
source [file join $root flow scripts scan.tcl]
source [file join $root flow $level floorplan.tcl]

# NETLIST
read_libraries slow
foreach file [lef_files] { read_lef $file }
read_verilog [file join $build synth.v]
link_design $level

swap_scan_flops

# SIZE
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ni [block_masters]} { set macro_area [expr {$macro_area + $area}] }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
lassign [core_size $cell_area $macro_area] core_width core_height
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
puts [format "floorplan: core for the utilization %.3f x %.3f um" $core_width $core_height]

# A level with a die_size keeps the outline of RTL freeze.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
} else {
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}
puts [format "floorplan: %d cells, %.1f um2 of cells (mean %.4f um2), %.1f um2 of macros" \
  $cell_count $cell_area [expr {$cell_area / $cell_count}] $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

# MACROS AND PORTS
place_macros
foreach inst [macros] { $inst setPlacementStatus FIRM }
place_ports

# TAPS
# The rows are cut back from every macro by the halo, which keeps cells out.
# An instance halo as well makes the global placer stall at 40% overflow.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
