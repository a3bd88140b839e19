source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow $level route.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# NETS WITH ROUTING VIOLATIONS
# The router can end its last iteration with a few violations left, where
# hold buffers crowd the pin corner. Their signal nets lose their wires and
# are routed again on their own, with new guides.
set names {}
set report [open [file join $build route_drc.rpt]]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$name ni $names} { lappend names $name }
  }
}
close $report

# The router can stop with DRT-1231 on a pin of a net that was not touched,
# and a second try in the same session starts from a design without wires.
# The pin's nets are kept in eco_route_nets.txt, and the stage runs again
# from the routed database with them.
set extra_file [file join $build eco_route_nets.txt]
if {[file exists $extra_file]} {
  set file [open $extra_file]
  foreach name [split [string trim [read $file]]] {
    if {$name ne "" && $name ni $names} { lappend names $name }
  }
  close $file
}
puts "eco_route: [llength $names] nets routed again: $names"

remove_fillers
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set route_arguments [list -output_drc [file join $build eco_route_drc.rpt] \
  -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1]
set trace [file join $build eco_route_trace.log]
if {[catch {tee -file $trace [list detailed_route {*}$route_arguments]} message]} {
  set file [open $trace]
  set text [read $file]
  close $file
  if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text match inst_name]} {
    set file [open $extra_file a]
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      puts $file [$net getName]
    }
    close $file
    puts "eco_route: DRT-1231 on $inst_name, its nets added to $extra_file"
  }
  error $message
}
check_antennas -report_file [file join $build eco_route_antennas.rpt]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage eco_route
