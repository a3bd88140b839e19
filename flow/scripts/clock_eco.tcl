# CLOCK ECO (stage clock-top, between the detailed route and the ECO stage)
# Edits the routed top's clock tree and routes the touched nets again. The
# edits are a level's settings (the CLOCK ECO part of flow/LEVEL/clock.tcl):
#   clock_eco_layers   the layers of every clock net routed again here
#   clock_eco_pull     CTS buffers moved toward their loads: name and the
#                      share of the way from the buffer to its loads' centre
#   clock_eco_size     clock buffers sized: name and master
#   clock_eco_reroute  clock nets routed again on clock_eco_layers as they are
# Each SRAM branch buffer (clkbuf_sram_*, flow/scripts/cts.tcl) that the leaf
# builder hung below a leaf buffer is hung on that leaf buffer's input net, and
# a leaf buffer left without loads is removed.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fillers.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow $level route.tcl]
source [file join $root flow $level clock_eco.tcl]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The edits go in with the global router's incremental mode open, so that it
# lays guides for the touched nets (flow/scripts/eco_buffer.tcl).
remove_fillers
set_routing_layers -signal M2-$max_layer -clock $clock_eco_layers
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
global_route -start_incremental
set edited {}
set touched [dict create]

# SRAM BRANCHES
foreach inst [lsort -command compare_names [$block getInsts]] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} { error "clock_eco: [$inst getName] has no driver" }
  set leaf [$driver getInst]
  if {![string match clkleaf_* [$leaf getName]]} continue
  set upper [[$leaf findITerm A] getNet]
  $input disconnect
  $input connect $upper
  dict set touched [$upper getName] $upper
  if {[llength [net_loads $net]] == 0} {
    puts "clock_eco: [$inst getName] moved from [$leaf getName] to [$upper getName], [$leaf getName] removed"
    [$leaf findITerm A] disconnect
    [$leaf findITerm Y] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  } else {
    puts "clock_eco: [$inst getName] moved from [$leaf getName] to [$upper getName]"
    dict set touched [$net getName] $net
  }
}

# BUFFERS MOVED TOWARD THEIR LOADS
# The tree builder's dummy loads (clkload*, inverters with a free output) on
# such a buffer's net are removed with it.
foreach {name pull} $clock_eco_pull {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock_eco: no instance $name" }
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [net_loads $net] {
    set load [$iterm getInst]
    set output [$load getFirstOutput]
    if {[string match clkload* [$load getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
      puts "clock_eco: dummy load [$load getName] removed from [$net getName]"
      $iterm disconnect
      odb::dbInst_destroy $load
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  lassign [$inst getLocation] x0 y0
  set x [expr {round($x0 + $pull * ($sum_x / $count - $x0))}]
  set y [expr {round($y0 + $pull * ($sum_y / $count - $y0))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend edited $name
  dict set touched [$net getName] $net
  set input_net [[$inst findITerm A] getNet]
  dict set touched [$input_net getName] $input_net
  puts [format "clock_eco: %s from (%.1f, %.1f) toward its %d loads, to (%.1f, %.1f)" \
    $name [dbu $x0] [dbu $y0] $count [dbu $x] [dbu $y]]
}

# BUFFERS SIZED
foreach {name master} $clock_eco_size {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock_eco: no instance $name" }
  set from [[$inst getMaster] getName]
  replace_cell $name $master
  lappend edited $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
  puts "clock_eco: $name sized from $from to $master"
}

# NETS ROUTED AGAIN AS THEY ARE
foreach name $clock_eco_reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock_eco: no net $name" }
  dict set touched $name $net
}

# PLACEMENT
# Every other cell is locked, so that legalising moves only the edited ones.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] in $edited} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
foreach name $edited {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "clock_eco: %s placed at (%.1f, %.1f)" $name [dbu $x] [dbu $y]]
}

# NETS TO ROUTE AGAIN
# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That pin's nets are kept in clock_eco_nets.txt, lose their wires in the
# next run too, and the stage is run again.
set extra_file [file join $build clock_eco_nets.txt]
if {[file exists $extra_file]} {
  set file [open $extra_file]
  foreach name [split [string trim [read $file]]] {
    if {$name ne ""} { dict set touched $name [$block findNet $name] }
  }
  close $file
}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "clock_eco: [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set route_arguments [list -output_drc [file join $build clock_eco_drc.rpt] \
  -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1]
set trace [file join $build clock_eco_trace.log]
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
    puts "clock_eco: DRT-1231 on $inst_name, its nets added to $extra_file"
  }
  error $message
}
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "clock_eco: nets left without wires: $unrouted" }
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $build clock_eco_antennas.rpt]

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage clock

# FIGURES
# Extracted, at SS: the partitions' clock pins, the latest and earliest of
# the top's own clk sinks, and the worst setup and hold. The pclk sinks, at
# about 170 ps, are left out by their arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build clock.spef]
read_spef [file join $build clock.spef]
foreach inst [lsort -command compare_names [macros]] {
  if {[[$inst getMaster] getName] ni [block_masters]} continue
  set pin [get_pins [$inst getName]/clk]
  puts [format "clock_eco: %s/clk at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}
set late {0 {}}
set early {1e9 {}}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock==1"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [block_masters]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 300} continue
  if {$arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
  if {$arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
}
puts [format "clock_eco: top clk sinks from %.1f ps (%s) to %.1f ps (%s)" {*}$early {*}$late]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
