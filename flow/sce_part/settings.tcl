# LVT for every cell but the clock tree's, which is SLVT (clock.tcl and
# set_cell_rules in flow/scripts/common.tcl).
set vt_flavours {L SL}
set macro_masters {fakeram_256x128 fakeram7_256x32}

# FLOORPLAN
set utilization 0.53
set aspect [expr {163.5 / 122.7}]
set growth 0.04
set core_margin_x 0.864
set core_margin_y 1.08
set halo 2.16
# Strips between the macro pairs: at least logic_strip wide, and open to the
# global placer over their top strip_open um (flow/sce_part/floorplan.tcl).
set logic_strip 22.0
set strip_open 25.0
set pin_band 36.0
set pin_layers {M4}
# Cells are kept out of the pin band east of the last M5 stripe pair
# (flow/sce_part/floorplan.tcl).
set pin_keepout 4.6
set max_layer M5
set utilization_tolerance 0.03
# The outline of RTL freeze, which the limits hold within 1%. The top's
# outline follows from it (flow/sce_top/floorplan.tcl).
set die_size {222.048 167.400}

# SCAN
set scan_ports {clk {0 1 2 3}}

# PLACEMENT
set remove_synthesis_buffers 1
set place_density 0.50
# Timing-driven global placement (flow/scripts/global_place.tcl). On the
# placed database of run R5 it took about 6 minutes on 4 threads; placement
# then read +80.6 ps after repair (R5: +12.6 ps, with 5,413 slew buffers
# where this needed 19), the tree +40.3 ps (+19.1 ps), and global route
# -36.6 ps before repair and +36.7 ps after it (R5: -104.3 and +9.6 ps).
set timing_driven_place 1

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
