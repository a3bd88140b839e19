# Clock trial S1 of closure run R9 (runs/r9_closure.rst): clock arrivals at SS
# on a clock-tree database. Run from a clone's root with SCE_LEVEL, TRIAL_DB_DIR
# (the folder of the database), TRIAL_STAGE (cts) and, at the top,
# SCE_BLOCK_VIEWS=cts: openroad -exit -no_init runs/scripts/r9_clock_arrivals.tcl
source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join $root flow $level clock.tcl]
set ::clock_tree_built 1
set db_dir $::env(TRIAL_DB_DIR)
set build $db_dir
load_stage $::env(TRIAL_STAGE) slow
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc rising {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
set values {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap c [get_property $pin clocks] {get_name $c}]
  if {"clk" ni $clocks} continue
  lappend values [rising $pin]
}
set values [lsort -real $values]
set n [llength $values]
set sum 0
foreach v $values { set sum [expr {$sum + $v}] }
puts [format "trial: %d clk sinks: min %.1f mean %.1f max %.1f spread %.1f ps" $n [lindex $values 0] [expr {$sum / $n}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
set bins [dict create]
foreach v $values { dict incr bins [expr {int(floor($v / 10.0)) * 10}] }
foreach b [lsort -integer [dict keys $bins]] { puts [format "trial: hist %4d %5d" $b [dict get $bins $b]] }
foreach inst [macros] {
  set master [[$inst getMaster] getName]
  foreach pin [get_pins -quiet [$inst getName]/clk] {
    puts [format "trial: macro %s (%s) clk %.1f ps" [$inst getName] $master [rising $pin]]
  }
}
set slews {}
foreach pin [all_registers -clock_pins] { lappend slews [get_property $pin slew_max] }
puts [format "trial: worst sink clock slew at SS %.1f ps" [tcl::mathfunc::max {*}$slews]]
set cells 0; set sl 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} { incr sl }
}
puts "trial: $sl of $cells cells SLVT"
report_worst_slack -max
report_worst_slack -min
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni [block_masters]} continue
  puts [format "trial: partition %s clk pin %.1f ps" [$inst getName] [rising [get_pins [$inst getName]/clk]]]
}
