source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fillers.tcl]
set ::clock_tree_built 1
# The partition's final reads its ECO stage (SCE_ROUTED_STAGE=eco).
load_stage [expr {[info exists ::env(SCE_ROUTED_STAGE)] ? $::env(SCE_ROUTED_STAGE) : "route"}]
set_propagated_clock [all_clocks]

# NET NAMES
# A net that keeps a port's name after the port was moved to a net of its
# own (a tied scan output, a buffered port) would be shorted to the port in
# the written netlist.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    puts "final: net [$net getName] renamed, port [$port getName] is on [[$port getNet] getName]"
    $net rename [$port getName]__internal
  }
}

# HAND-OFF
# The database and the DEF are written before extraction, which drops the
# router's patches.
set physical_only [concat TAPCELL_ASAP7_75t_L $filler_masters]
write_verilog -remove_cells $physical_only [file join $build final.v]
write_def [file join $build final.def]
set out [open [file join $build final_lefs.txt] w]
puts $out [join [lef_files] \n]
close $out
save_stage final

# EXTRACTION
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build final.spef]
read_spef [file join $build final.spef]

# TIMING
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
