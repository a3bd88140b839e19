# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
# A pair beside each macro where the rails would run over 2 um to the
# nearest pair (flow/scripts/rail_ends.tcl).
source [file join $root flow scripts rail_ends.tcl]
rail_end_stripes core 0.12 0.072 5.4 0.3 2.0 0.5 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
