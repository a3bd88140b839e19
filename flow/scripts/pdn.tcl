source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join $root flow $level pdn.tcl]
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $build pdn_$net.rpt]
}
save_stage pdn
