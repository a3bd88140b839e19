source [file join [file dirname [info script]] common.tcl]
set stage $::env(SCE_STAGE)
set database [expr {[info exists ::env(SCE_DB)] ? $::env(SCE_DB) : [file join $build $stage.odb]}]
set failures {}

read_libraries slow
read_db $database

# CONSTRAINTS
# Every warning while the constraints are read is taken as a failure, since
# the usual one is a name that matches nothing.
utl::redirectStringBegin
set sdc [expr {[info exists ::env(SCE_SDC)] ? $::env(SCE_SDC) : [file join $root constraints $level.sdc]}]
set read_failed [catch {read_sdc $sdc} message]
set messages [utl::redirectStringEnd]
puts $messages
if {$read_failed} { lappend failures "constraints: $message" }
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} { lappend failures "constraints: $line" }
}
source [file join $platform setRC.tcl]

# ENDPOINTS
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in the shift mode every gated flop would read as unconstrained. The
# sign-off tool times them, and so does this check, by letting the gate's
# enable decide.
if {$::SIGNOFF_MODE eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [utl::redirectStringEnd]]
puts $messages
if {$messages ne ""} { lappend failures "check_setup ($::SIGNOFF_MODE): [lindex [split $messages \n] 0]" }

# MACROS
# check_placement looks at standard cells only, so every macro is held here
# to the core, to the manufacturing grid and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[ord::get_db_block] getCoreArea]
set placed_macros [macros]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $placed_macros {
    if {$other eq $inst} continue
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# PLACEMENT AND SUPPLY
# Cells are legalized here, and not saved, where the stage leaves them
# unlegalized, so that the checks see rows and rails as the next stage will.
if {$::SIGNOFF_MODE eq "flow"} {
  if {$stage eq "global_place"} { detailed_placement }
  if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "supply $net: $message" }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "$level $stage: [llength $failures] check(s) failed in mode $::SIGNOFF_MODE" }
puts "PASS $level $stage in mode $::SIGNOFF_MODE"
