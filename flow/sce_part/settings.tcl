set vt_flavours {L}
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
