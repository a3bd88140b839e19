# LVT for every cell but the clock tree's, which is SLVT (clock.tcl and
# set_cell_rules in flow/scripts/common.tcl).
set vt_flavours {L SL}
set macro_masters {fakeram7_256x256 fakeram7_2048x39}
set hard_blocks {sce_part}

# FLOORPLAN
set utilization 0.52
set aspect 1.5
set growth 0.04
set core_margin_x 0.864
set core_margin_y 1.08
set halo 2.16
# The supply grid's keep-out round a partition (flow/sce_top/pdn.tcl).
set pdn_partition_halo 1.08
set partition_channel 10.0
set band_minimum 8.0
set index_span 60.0
set spine_strip 10.0
set pin_layers {M4 M5 M6 M7}
set max_layer M7
set utilization_tolerance 0.03
# The outline of RTL freeze, which the limits hold within 1% and which the
# partition's outline and the spine and band minimums give as well.
set die_size {531.360 355.320}

# SCAN
set scan_ports {clk {16 17 18 19} pclk {20}}

# PLACEMENT
# Without the synthesis buffers, repair puts repeaters over the partitions,
# where the legalizer finds no row within reach.
set remove_synthesis_buffers 0
set place_density 0.60
# No timing-driven global placement at the top: on run R5's supply-grid
# database placement read +18.0 ps after repair with it and +17.8 ps without.
set timing_driven_place 0
# Sites and rows; half a partition is about 2,100 sites.
set max_displacement {2500 300}

# DESIGN REPAIR
# repair_design works on estimated wires. In release run R2 the extracted
# routes read slews up to 15% above what it saw (0.37 ns against the
# 0.32 ns limit at SS on the partition's clock-gate test enables, 0.45 ns on
# a top output buffer), so it repairs to 20% inside the slew limit and 10%
# inside the capacitance limit.
set slew_margin 20
set cap_margin 10
# At global route the margin is wider. In run R4 the test enable of 40 clock
# gates (one BUFx24, a net of about 40 by 55 um) read 245 ps at SS on the
# global routes' parasitics and 332 ps extracted, 36% more, against 320 ps.
set route_slew_margin 30
