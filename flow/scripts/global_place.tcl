source [file join [file dirname [info script]] common.tcl]
source [file join $root flow scripts scan.tcl]
source [file join $root flow $level floorplan.tcl]
load_stage pdn

# GLOBAL PLACEMENT
# ABC leaves long buffer chains on high fanout nets. They are removed here so
# that repair_design buffers those nets afresh from the placed loads.
if {$remove_synthesis_buffers} { remove_buffers }
global_placement -skip_io -density $place_density
place_ports
# Timing-driven where the level asks for it (timing_driven_place, settings.tcl).
set mode_options [expr {[info exists timing_driven_place] && $timing_driven_place ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$mode_options

# SCAN CHAINS
stitch_scan_chains $scan_ports [file join $build scan_chains.txt]

save_stage global_place
