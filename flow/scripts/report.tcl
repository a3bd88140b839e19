source [file join [file dirname [info script]] common.tcl]
set stage $::env(SCE_STAGE)
load_stage $stage slow
estimate_parasitics -placement
set report [file join $build ${stage}_timing.rpt]

# TIMING
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

# CELLS
set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set flavour other
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
  if {![dict exists $areas $flavour]} { dict set areas $flavour 0.0 }
  dict set areas $flavour [expr {[dict get $areas $flavour] + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set out [open $report a]
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts $out [format "cells %-4s %7d  %5.1f%%  %9.1f um2" $flavour $count [expr {100.0 * $count / $total}] [dict get $areas $flavour]]
}
close $out
report_design_area

# LAYOUT PICTURE
# Supply wiring is left out, since at this size it hides the cells.
set height [dbu [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  [file join $root build flow ${level}_$stage.png]
