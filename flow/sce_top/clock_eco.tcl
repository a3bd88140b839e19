# CLOCK ECO (flow/scripts/clock_eco.tcl, stage clock-top after the detailed
# route). Flat timing of closure run R11 read insertion 613.3 ps and skew
# across both levels 118.1 ps, against 595 and 100. Its latest sinks were:
# the top's cache SRAM u_lookup.u_cache.g_bank[1], whose branch buffer the
# leaf builder had hung below a leaf buffer of its own (clkleaf_130, 21 ps);
# and the u_fetch registers below clkbuf_4_6_0_clk_spine, whose five leaf
# buffers stand 40 to 90 um from it and saw input slews of 100 to 158 ps at
# SS (sinks up to 601 ps, where the top's other registers end at 579 ps).
# Its trunk from trunk_2 to the H centre read 2.76 kohm over 134 um, the
# resistance of M5, and the H centre's input slew was 144 ps; the west
# partitions' clock pins came 15.3 ps after the east ones (spread 15.5
# against 15, trunk 293.1 against 290 ps).
# The trunk nets are routed again on M6 and M7. The east leg is sized down
# from BUFx24 to BUFx10, which in R11's extracted top at SS moved the east
# partitions' clock pins from 265.3 to 269.8 ps (the west ones stay at
# 280.2 ps), so that the partitions' earliest registers come later.
set clock_eco_layers M6-M7
set clock_eco_pull {clkbuf_4_6_0_clk_spine 0.6}
set clock_eco_size {clkbuf_leg_east BUFx10_ASAP7_75t_SL}
set clock_eco_reroute {clknet_trunk_0 clknet_trunk_1 clknet_trunk_2 clknet_trunk_3}
