source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
load_stage place

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers;
# the tree runs on the layers named here.
set_wire_rc -clock -layer $clock_layer

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the flops. Their clock pins are taken off the net here and given
# branches of their own once the register tree is built.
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
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -apply_ndr root_only -repair_clock_nets

# SRAM BRANCHES
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that drives the nearest leaf buffer, so that it is clocked with the flops
# around it and its pin load stays off the leaf nets.
proc leaf_buffers {existing} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set leaves [leaf_buffers $existing]
if {[llength $leaves] == 0} { error "cts: no leaf buffers found" }
set sram_buffer [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set index 0
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  # The pins stand on the macro's west edge, or its east edge when mirrored.
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set px [expr {$mirrored ? [$box xMax] : [$box xMin]}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set offset [um [expr {$halo + 1.0}]]
  $buffer setLocation [expr {$mirrored ? $px + $offset : $px - $offset - [$sram_buffer getWidth]}] $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s through %s" [$inst getName] [$parent getName] [$buffer getName]]
  incr index
}

# BALANCE AGAINST THE PARTITIONS
if {[llength [block_masters]]} { source [file join $root flow scripts balance.tcl] }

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
