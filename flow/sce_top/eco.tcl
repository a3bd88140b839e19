# ECO STAGE (flow/scripts/eco_buffer.tcl, which reads this file where a
# level has one)
# Small synthesis buffers on failing setup paths at SS are sized up where
# their output net has a load pin over 60 ps of slew: closure run R7's last
# path ran through eight BUFx2 and BUFx3 at 75 to 145 ps.
set eco_size_master BUFx6f_ASAP7_75t_L
set eco_size_from {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set eco_size_slew 0.06
# Register data pins under 5 ps of hold at FF alone get BUFx2 cells, one for
# each 6 ps of the miss, where setup at SS keeps 40 ps. Flat timing read FF
# hold about 1 ps worse than the top alone in R7 (-3.9 against -2.9 ps).
set eco_hold_master BUFx2_ASAP7_75t_L
set eco_hold_target 5.0
set eco_hold_step 6.0
set eco_hold_setup_margin 40.0
# Paths from the top's input ports are held to 17 ps. Their minimum input
# delay counts from the register at the clock's mean arrival
# (at_mean_arrival), which the top alone picks among its own sinks and flat
# timing among every sink of both levels, with the partitions' early arrival
# at FF. In closure run R8 with the top's ECO, flat timing read these paths
# at -4.7 ps where the top alone read them at 5 ps or more (at least 9.7 ps
# apart), and the register that flat timing picked moved 0.9 ps between two
# runs: 5 ps and 12 ps of that offset.
set eco_hold_port_target 17.0
# Paths from the partitions' outputs are held to 15 ps. The top reads them
# through the partition's FF view, and flat timing read them about 10 ps worse
# than the top alone: in closure run R9 u_part1/sts_idle into the top's
# sts_idle[1] missed flat FF hold by 2.0 ps, and in R10 flat FF hold missed by
# 5.6 ps on 9 endpoints where the top alone kept +3.7 ps.
set eco_hold_block_target 15.0
# The cells of the worst setup path at SS are sized while it misses 10 ps, as
# in the partition (flow/sce_part/eco.tcl): one cell a round, ten rounds at
# most, and no round may take the worst FF hold under 2 ps (or under its
# figure before, if lower). The clock ECO stage of closure run R12 left the
# top at -0.3 ps at SS by its own extraction in the functional mode, where
# R11's routed top read +1.0 ps.
set eco_setup_target 10.0
set eco_setup_rounds 10
set eco_setup_hold_floor 2.0
