# CLOCK TREE
# Every buffer and gate copy of the tree is SLVT. In clock trial S1 on the
# placed database of commit 637d3c9 (runs/r9_closure.rst), at the tree stage
# (SS, the clock layer's estimate), the latest sink came 44 ps earlier than
# with LVT (305.7 against 349.8 ps), the registers' mean 38 ps earlier (280.0
# against 318.5 ps) and their spread was 47.7 against 57.4 ps, with 1,948
# SLVT cells of 82,142.
set clock_layer M5
set clock_layers M4-M5
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}
set cts_sink_buffer BUFx12f_ASAP7_75t_SL
# The tree's sinks are the leaves below, about 1,700 of them.
set cts_cluster_size 12
set cts_cluster_diameter 40

# LEAVES
# Clock gate copies and leaf buffers drive at most leaf_size registers
# within leaf_diameter um (Manhattan span). An ICGx4 with 16 loads and a
# BUFx6f with 16 loads take about the same time at SS.
set leaf_size 16
set leaf_diameter 30
set leaf_buffer BUFx6f_ASAP7_75t_SL
set gate_master ICGx4_ASAP7_75t_SL
set sram_buffer_master BUFx12f_ASAP7_75t_SL
set sram_depth 1

# Flat timing reads hold inside a block a few ps worse than the block alone,
# and the SRAMs need about 50 ps of hold at every corner.
# In release run R2, setup at SS went from +2.9 ps after repair at global
# route to -30.4 ps at sign-off on the extracted routes, so repair keeps
# 35 ps of setup in hand. Hold keeps 10 ps: with the clock layer's RC the
# hold stage's estimate at FF came within 0.3 ps of sign-off in closure run
# R3, where a 22 ps margin put 16,666 of its endpoints under repair and
# 17,049 buffers in (3,816 endpoints lie under 10 ps on R3's clock-tree
# database).
set setup_margin 35
set hold_margin 10
# Hold at FF is repaired on the clock-tree database in a stage of its own
# (flow/scripts/hold.tcl), before global route.
set hold_fast_stage 1
# Hold at FF again after global route (flow/scripts/grt_hold.tcl), with the
# margin of the hold stage.
set route_hold_margin $hold_margin
