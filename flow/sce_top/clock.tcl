# CLOCK TREE
set clock_layer M6
set clock_layers M5-M7
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_sink_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 12
set cts_cluster_diameter 40

# TRUNK
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_pitch 160.0
set trunk_spacing {M6 0.064 M7 0.064}
# The top's registers land this far under the partitions' mean.
set return_offset 5.0

# LEAVES
set leaf_size 16
set leaf_diameter 30
set leaf_buffer BUFx6f_ASAP7_75t_L
set gate_master ICGx4_ASAP7_75t_L
set sram_buffer_master BUFx24_ASAP7_75t_L
set sram_depth 1

set setup_margin 10
set hold_margin 15
# The fast-corner hold stage (flow/scripts/hold.tcl) has not been tried on
# the top's clock-tree database, so the top goes from it to global route.
set hold_fast_stage 0
# Setup repair after the tree printed no row past its first in 18 minutes
# (first try of run T7), with the worst paths on clock-gate enables that fan
# out to every copy of their gate.
set cts_repair_options {-skip_gate_cloning}
