source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow scripts clock_leaves.tcl]
load_stage place

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers;
# the tree runs on the layers named here.
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

# TRUNK
if {[llength [block_masters]]} {
  source [file join $root flow scripts clock_trunk.tcl]
  lassign [build_trunk $root_net] tree_nets trunk_nets
} else {
  set tree_nets [list $root_net]
  set trunk_nets {}
}
set core_nets $tree_nets

# SRAM BRANCHES
# Each SRAM clock pin has a branch of its own, a chain of sram_depth
# buffers beside its pins that the tree balances with the leaves, so that
# the SRAM is clocked at or just after the registers that write it.
set sram_buffer [[ord::get_db] findMaster $sram_buffer_master]
set index 0
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  set parent [$iterm getNet]
  if {$parent ni $core_nets} { error "cts: [$inst getName] is not clocked from the tree's root" }
  $iterm disconnect
  # The clock pin stands at the macro's top corner, so the buffer stands
  # level with the pin, not with the macro's middle (83 um of wire at the
  # top's cache banks).
  set box [$inst getBBox]
  set gap [um [expr {$halo + 1.0}]]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $gap : [$box xMin] - $gap - [$sram_buffer getWidth]}]
  set y [expr {min([[$iterm getBBox] yMin], [$box yMax] - ($sram_depth + 1) * [um 1.08])}]
  for {set stage 0} {$stage < $sram_depth} {incr stage} {
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${index}_$stage]
    set net [odb::dbNet_create $block clknet_sram_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y + $stage * [um 1.08]}]
    $buffer setPlacementStatus PLACED
    set parent $net
  }
  $iterm connect $parent
  incr index
}
puts "cts: $index SRAM clock pins on branches of $sram_depth buffers"

# LEAVES
set apb_port [$block findBTerm pclk]
if {$apb_port ne "NULL"} { lappend tree_nets [$apb_port getNet] }
foreach net $tree_nets {
  build_clock_leaves $net $leaf_size [um $leaf_diameter] $leaf_buffer $gate_master
}
detailed_placement

# TREE
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_sink_buffer \
  -apply_ndr root_only -repair_clock_nets

# TRUNK RULE
# The width table of M6 and M7 allows no double width, so the trunk keeps
# the default width at double spacing.
if {[llength $trunk_nets]} {
  create_ndr -name trunk -spacing $trunk_spacing
  foreach net $trunk_nets { assign_ndr -ndr trunk -net [$net getName] }
}

# BALANCE AGAINST THE PARTITIONS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[llength $trunk_nets]} {
  estimate_parasitics -placement
  balance_return $core_nets [expr {[partition_mean] - $return_offset}]
}
detailed_placement

# TIMING REPAIR
# The port budgets follow the tree: the constraints are read again once it stands.
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
if {![info exists cts_repair_options]} { set cts_repair_options {} }
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin {*}$cts_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage cts
