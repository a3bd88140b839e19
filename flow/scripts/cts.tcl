source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
load_stage place

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers;
# the tree runs on the layers named here.
set_wire_rc -clock -layer $clock_layer

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the flops. Their clock pins are taken off the net here and hung on
# the nearest leaf net of the register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [macros] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName]: clock pin not connected" }
  lappend sram_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# TREE
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr root_only

# Leaf nets: nets driven by a buffer the tree added that drive register clock pins.
proc leaf_nets {existing} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {$sinks > 0} {
      lassign [$inst getLocation] x y
      lappend found [list $net $x $y]
    }
  }
  return $found
}

set leaves [leaf_nets $existing]
if {[llength $leaves] == 0} { error "cts: no leaf nets found" }
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  # The pins stand on the macro's west edge, or its east edge when mirrored.
  set box [$inst getBBox]
  set px [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] [dbu $best_distance]]
}

# TIMING REPAIR
# The port budgets follow the tree: the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage cts
