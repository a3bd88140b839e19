source [file join [file dirname [info script]] common.tcl]

# The timing model must not count the port driver into its arcs, and one
# corner is loaded per session so that each view keeps its own delays.
set ::sce_ideal_ports 1
set corner $::env(SCE_CORNER)
load_stage place $corner
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $build ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build $level.lef]
}
