source [file join [file dirname [info script]] common.tcl]

# The timing model must not count the port driver into its arcs, and one
# corner is loaded per session so that each view keeps its own delays.
# The placed views carry ideal clocks and serve the top's placement; the
# final views carry the routed tree and parasitics.
set ::sce_ideal_ports 1
set corner $::env(SCE_CORNER)
set stage $::env(SCE_VIEW_STAGE)
if {$stage eq "final"} {
  set ::clock_tree_built 1
  load_stage final $corner
  read_spef [file join $build final.spef]
  set_propagated_clock [all_clocks]
  set file_name ${level}_$corner
} elseif {$stage eq "cts"} {
  set ::clock_tree_built 1
  # The views come from the hold stage's database where the level has one,
  # so that the top sees the hold buffers behind the ports. In closure run
  # R3 they came from the tree's, and flat setup missed by 81.1 ps on a
  # partition scan input behind four hold buffers that the top had not seen.
  source [file join $root flow $level clock.tcl]
  load_stage [expr {$hold_fast_stage ? "hold" : "cts"}] $corner
  # The clock tree's wires are estimated on its own layer, as the tree stage
  # built them (flow/scripts/cts.tcl). On the platform's default clock RC
  # the views of release run R2 gave clock-to-output 56 ps later than the
  # routed views at SS and FF, and the top was balanced and its hold
  # repaired against them. On R2's clock-tree database this estimate gave
  # clock-to-output within 0.4 ps (FF) and 4.6 ps (SS) of the routed views
  # on average, and the clock tree paths within 9 ps.
  set_wire_rc -clock -layer $clock_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set file_name ${level}_cts_$corner
} else {
  load_stage place $corner
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  set file_name ${level}_place_$corner
}
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $build $file_name.lib]
if {$corner eq "slow"} {
  set lef_name [dict get {place sce_part.lef cts sce_part_cts.lef final sce_part_final.lef} $stage]
  write_abstract_lef -bloat_occupied_layers [file join $build $lef_name]
}
