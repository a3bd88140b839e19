# CLOCK TREE
# Every buffer and gate copy of the tree and the trunk is SLVT. In clock
# trial S1 on the placed database of commit 637d3c9 (runs/r9_closure.rst),
# at the tree stage (SS, the clock layer's estimate, against the SLVT
# partition's views), the partitions' clock pins came at 245 to 256 ps
# against 279 to 291 ps with LVT, and the latest top sink at 525.8 against
# 611.4 ps. The stage's own setup figure at SS was +17.2 ps, against -4.7 ps
# with LVT. (The -77.6 ps that commit 37780ab gave for LVT timed the LVT top
# against the SLVT partition's views and is void.) In closure run R9 flat
# timing read insertion 576.3 ps and skew across both levels 87.2 ps.
set clock_layer M6
set clock_layers M5-M7
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}
set cts_sink_buffer BUFx12f_ASAP7_75t_SL
set cts_cluster_size 12
set cts_cluster_diameter 40

# TRUNK
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_pitch 160.0
set trunk_spacing {M6 0.064 M7 0.064}
# The top's registers land this far under the partitions' mean.
set return_offset 5.0
# Buffers on the feed from the H centre to each return branch's head.
set feed_pitch 60.0

# LEAVES
set leaf_size 16
set leaf_diameter 30
set leaf_buffer BUFx6f_ASAP7_75t_SL
set gate_master ICGx4_ASAP7_75t_SL
set sram_buffer_master BUFx24_ASAP7_75t_SL
set sram_depth 1

# In release run R2, setup at SS went from +11.2 ps after repair at global
# route to -51.0 ps at sign-off, on paths whose gates drove slews near the
# limit; repair keeps 35 ps in hand, and design repair its slew margin
# (settings.tcl).
set setup_margin 35
set hold_margin 15
# Hold at FF is repaired on the clock-tree database in a stage of its own
# (flow/scripts/hold.tcl). Release run R2 had no such stage at the top and
# ended at -89.0 ps at FF over 2,745 endpoints. A trial of the stage on
# R2's clock-tree database stopped at the resizer's buffer limit (-192.8 to
# -137.4 ps with 11,449 buffers), its worst endpoints on the crossing from
# pclk that the constraints now bound (constraints/sce_top.sdc, CROSSINGS),
# and it was built against partition views whose clock-to-output read 56 ps
# late (flow/scripts/abstract.tcl). The stage may add buffers up to 30% of
# the instances, and stops without error at that limit.
set hold_fast_stage 1
set hold_buffer_percent 30
# Setup repair after the tree printed no row past its first in 18 minutes
# (first try of run T7), with the worst paths on clock-gate enables that fan
# out to every copy of their gate.
set cts_repair_options {-skip_gate_cloning}
# Hold at FF again after global route (flow/scripts/grt_hold.tcl), with the
# margin of the hold stage.
set route_hold_margin $hold_margin
