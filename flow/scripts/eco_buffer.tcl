source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fillers.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow $level route.tcl]
# A level's own ECO settings (the top's sizing and hold pads).
set level_settings [file join $root flow $level eco.tcl]
if {[file exists $level_settings]} { source $level_settings }
set ::clock_tree_built 1
set step $::env(SCE_ECO_STEP)
# The hold plan times FF alone, as sign-off does (see report_figures).
# A level with a clock ECO stage (the top) starts from its database
# (SCE_ECO_FROM=clock), the others from the detailed route.
set from [expr {[info exists ::env(SCE_ECO_FROM)] ? $::env(SCE_ECO_FROM) : "route"}]
load_stage $from [expr {$step eq "plan_hold" ? "fast" : "slow fast"}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction drops the router's patches, and a detailed route after it rerouted
# the whole partition (1.3 million violations in its first iteration). The
# stage therefore runs twice: SCE_ECO_STEP=plan extracts and writes the edits
# to eco_plan.txt, and SCE_ECO_STEP=apply makes them on a fresh database.
set plan_file [file join $build eco_plan.txt]
set size_file [file join $build eco_size.txt]
set hold_candidate_file [file join $build eco_hold_candidates.txt]
set hold_file [file join $build eco_hold.txt]

# SLEW TARGET
# Rerouted nets read up to 36% more slew once extracted than their estimate,
# so every choice below is made on extracted parasitics, against 0.28 ns
# where the cells' limit is 0.32 ns.
set slew_target 0.28
set split_ratio 0.8
# A far load whose setup slack at SS is under this stays on its driver, since
# the buffer adds about 50 ps to its paths (R9's partition lost 3.4 ps to
# 6.8 ps so on a test-enable net that also carries data).
set split_keep_slack 60.0
set buffer_master BUFx12f_ASAP7_75t_L

proc extract {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef [file join $build $name.spef]
  # Read once for each corner: read once, FF kept the slews of SS.
  foreach corner {slow fast} { read_spef -corner $corner [file join $build $name.spef] }
}

proc pin_slew {pin} {
  expr {[get_property $pin slew_max] * 1e-3}
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return 1e6 }
  return $slack
}

proc worst_slack_at {side corner} {
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack
}

proc endpoint_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack
}

# The other drive strengths of a cell's kind that the flow may use: the same
# name before the drive and the same flavour, none that set_cell_rules
# (flow/scripts/common.tcl) bars.
proc drive_variants {master_name} {
  if {![regexp {^(.+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master_name match kind flavour]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name eq $master_name} continue
      if {![regexp "^[string map {( \\( ) \\) . \\.} $kind]x\[0-9p\]+f?$flavour\$" $name]} continue
      if {[string match *x1p* $name] || [string match *xp* $name]} continue
      if {[llength [get_lib_cells -quiet */$name]] == 0} continue
      lappend found $name
    }
  }
  return [lsort $found]
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $loads
}

# The output pins of the level's hardened blocks (the top's partitions).
proc block_output_pins {} {
  set pins {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ni [block_masters]} continue
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
  return $pins
}

proc gate_enables {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend pins [get_pins [$inst getName]/SE] }
  }
  return $pins
}

# With both corners loaded, FF hold reads about 8 ps worse than with FF alone
# (-9.0 against -0.5 ps on R6's routed database). Sign-off times FF alone.
proc report_figures {label} {
  global slew_target
  puts "eco: $label"
  foreach {side corner} {max slow min fast} {
    # One path per path group (the top has three); the worst first.
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts [format "eco: worst %s slack at %s %.1f ps to %s" $side $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -digits 3
  set worst 0
  set worst_pin none
  set over 0
  foreach pin [gate_enables] {
    set slew [pin_slew $pin]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    if {$slew > $slew_target} { incr over }
  }
  puts [format "eco: worst SE slew %.3f ns on %s, %d SE pins over %.2f ns" $worst $worst_pin $over $slew_target]
}

# BEFORE
if {$step eq "plan"} {
  extract eco
  report_figures before

  # NETS TO SPLIT
  # Clock-gate test enables over the slew target, and the nets of failing
  # setup paths whose load pins read over 0.15 ns. Each such net keeps its
  # near loads, and its far loads (over split_ratio of the net's worst slew)
  # move to a new buffer.
  set splits [dict create]
  foreach pin [gate_enables] {
    if {[pin_slew $pin] > $slew_target} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set splits [$net getName] $net
    }
  }
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
      -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      if {[pin_slew $pin] < 0.15} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set splits [$net getName] $net
    }
  }

  # Data nets with a load pin over the slew target, which no earlier stage
  # repairs on extracted parasitics. Clock nets are left alone: the clock
  # trees are built of SLVT cells only, and a clock pin marks a leaf net.
  set slew_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set source [net_source $net]
    if {$source eq ""} continue
    if {[string match *_SL [[[$source getInst] getMaster] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set leaf 1 }
    }
    if {$leaf} continue
    foreach pin [load_pins $net] {
      if {[pin_slew $pin] > $slew_target} {
        dict set splits [$net getName] $net
        incr slew_nets
        break
      }
    }
  }
  puts "eco: $slew_nets data nets with a load over $slew_target ns"

  # BUFFERS TO SIZE
  # A level that sets eco_size_master (the top) also sizes up the small
  # buffers from synthesis on failing setup paths at SS whose output net has a
  # load pin over eco_size_slew. Closure run R7's last top path ran through
  # eight BUFx2 and BUFx3 driving long wires at 75 to 145 ps of slew.
  set size_out [open $size_file w]
  if {[info exists eco_size_master]} {
    set sizes [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
        -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $eco_size_from} continue
        set worst 0
        foreach load [load_pins [$iterm getNet]] { set worst [expr {max($worst, [pin_slew $load])}] }
        if {$worst < $eco_size_slew} continue
        if {![dict exists $sizes [$inst getName]]} {
          puts [format "eco: size %s (%s, load slew %.3f ns) to %s" [$inst getName] \
            [[$inst getMaster] getName] $worst $eco_size_master]
        }
        dict set sizes [$inst getName] $eco_size_master
      }
    }
    dict for {name master} $sizes { puts $size_out [list $name $master] }
  }

  # CELLS SIZED FOR SETUP
  # A level that sets eco_setup_target (the partition) sizes the cells of its
  # worst setup path at SS, one cell a round, while that path misses the
  # target: each cell of the path is tried with every drive strength of its
  # kind that the flow may use, on the extracted parasitics, and the round
  # keeps the one change that gains most on the path's endpoint, if it gains
  # at least 0.5 ps and leaves the worst setup slack no lower and the worst FF
  # hold slack no lower than before (or at least eco_setup_hold_floor). The
  # wires are those of the routed database; the apply step routes each sized
  # cell's nets again.
  if {[info exists eco_setup_target]} {
    set hold_before [worst_slack_at min fast]
    set hold_floor [expr {min($hold_before, $eco_setup_hold_floor)}]
    for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
      set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
      set endpoint [get_property $path endpoint]
      set slack [get_property $path slack]
      if {$slack >= $eco_setup_target} break
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        lappend cells $inst
      }
      set best {}
      set best_slack [expr {$slack + 0.5}]
      foreach inst $cells {
        set original [[$inst getMaster] getName]
        foreach master [drive_variants $original] {
          replace_cell [$inst getName] $master
          set trial [endpoint_slack $endpoint]
          if {$trial > $best_slack && [worst_slack_at max slow] >= $slack \
              && [worst_slack_at min fast] >= $hold_floor} {
            set best [list $inst $master]
            set best_slack $trial
          }
          replace_cell [$inst getName] $original
        }
      }
      if {![llength $best]} {
        puts [format "eco: setup %.1f ps at %s: no size of its path's cells gains 0.5 ps" $slack [get_full_name $endpoint]]
        break
      }
      lassign $best inst master
      puts [format "eco: setup %.1f ps at %s: %s (%s) to %s, %.1f ps" $slack [get_full_name $endpoint] \
        [$inst getName] [[$inst getMaster] getName] $master $best_slack]
      replace_cell [$inst getName] $master
      puts $size_out [list [$inst getName] $master]
    }
    puts [format "eco: worst setup slack at SS after sizing %.1f ps, worst FF hold %.1f ps" \
      [worst_slack_at max slow] [worst_slack_at min fast]]
  }
  close $size_out

  # HOLD CANDIDATES
  # A level that sets eco_hold_master (the top) pads the data pins of its
  # fast-corner hold misses. This step reads both corners, where FF hold reads
  # worse than alone, so it lists every register data pin within 20 ps of the
  # hold target, with its setup slack at SS, for the plan_hold step.
  set candidates [open $hold_candidate_file w]
  close [open $hold_file w]
  if {[info exists eco_hold_master]} {
    # A search frees the paths of the one before it, so the endpoints are
    # collected first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast \
        -slack_max [expr {$eco_hold_target + 20.0}] -group_path_count 2000 -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
    # A level that sets eco_hold_port_target holds paths from its input ports
    # to that higher target (see plan_hold), so their endpoints are listed
    # within 20 ps of it too.
    if {[info exists eco_hold_port_target]} {
      foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs -no_clocks] \
          -slack_max [expr {$eco_hold_port_target + 20.0}] -group_path_count 10000 -endpoint_path_count 1] {
        lappend endpoints [get_property $path endpoint]
      }
    }
    # A level that sets eco_hold_block_target holds paths from its blocks'
    # outputs to that target, so their endpoints are listed within 20 ps of it.
    if {[info exists eco_hold_block_target]} {
      foreach path [find_timing_paths -path_delay min -corner fast -through [block_output_pins] \
          -slack_max [expr {$eco_hold_block_target + 20.0}] -group_path_count 10000 -endpoint_path_count 1] {
        lappend endpoints [get_property $path endpoint]
      }
    }
    set endpoints [lsort -unique $endpoints]
    foreach pin $endpoints {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      # The level's hardened blocks' pins are not padded; an SRAM's are.
      # In closure run R12 the top's clock ECO left FF hold at 2.0 ps on an
      # address pin of the cache SRAM u_lookup.u_cache.g_bank[0].
      if {[[[$iterm getInst] getMaster] getName] in [block_masters]} continue
      set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
      puts $candidates [list [get_full_name $pin] $setup]
    }
  }
  close $candidates

  # BUFFER LOCATIONS
  # Each buffer stands halfway between the driver and the far loads' centre,
  # which halves both wires.
  set plan [open $plan_file w]
  dict for {name net} $splits {
    set worst 0
    foreach pin [load_pins $net] { set worst [expr {max($worst, [pin_slew $pin])}] }
    set far {}
    set x 0
    set y 0
    foreach pin [load_pins $net] {
      set slew [pin_slew $pin]
      if {$slew < $split_ratio * $worst} continue
      set slack [setup_slack $pin]
      if {$slack < $split_keep_slack && $slew <= $slew_target} {
        puts [format "eco: net %s keeps %s on its driver (setup %.1f ps, slew %.3f ns)" \
          $name [get_full_name $pin] $slack $slew]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    if {![llength $far]} {
      puts "eco: net $name not split, every far load is on a path under $split_keep_slack ps"
      continue
    }
    set source [net_source $net]
    lassign [$source getAvgXY] found dx dy
    set x [dbu [expr {($dx + $x / [llength $far]) / 2}]]
    set y [dbu [expr {($dy + $y / [llength $far]) / 2}]]
    puts [format "eco: net %s (driver %s, worst slew %.3f ns): %d of %d loads to a buffer at %.2f %.2f" \
      $name [[$source getInst] getName] $worst [llength $far] [llength [load_pins $net]] $x $y]
    puts $plan [list $name $x $y $far]
  }
  close $plan
  exit
}

# HOLD PLAN
# On FF alone and the plan's extraction: each register data pin under
# eco_hold_target gets as many eco_hold_master cells as the miss needs at
# eco_hold_step each (at most three), placed at its register, if its setup
# slack at SS is at least eco_hold_setup_margin.
if {$step eq "plan_hold"} {
  set out [open $hold_file w]
  if {[info exists eco_hold_master]} {
    # With one corner loaded there is one scene, not named after it.
    read_spef [file join $build eco.spef]
    set setups [dict create]
    set file [open $hold_candidate_file]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} { dict set setups [lindex $line 0] [lindex $line 1] }
    }
    close $file
    # Each miss is kept as its endpoint, its slack and the target it misses:
    # eco_hold_target for every path, and eco_hold_port_target, where a level
    # sets it, for paths from its input ports. A search frees the paths of
    # the one before it, so each search's figures are read before the next.
    set misses [dict create]
    set searches [list [list {} $eco_hold_target 2000]]
    if {[info exists eco_hold_port_target]} {
      lappend searches [list [list -from [all_inputs -no_clocks]] $eco_hold_port_target 10000]
    }
    if {[info exists eco_hold_block_target]} {
      lappend searches [list [list -through [block_output_pins]] $eco_hold_block_target 10000]
    }
    foreach search $searches {
      lassign $search from target count
      foreach path [find_timing_paths -path_delay min {*}$from -slack_max $target \
          -group_path_count $count -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        set need [expr {$target - $slack}]
        if {![dict exists $misses $name] || [lindex [dict get $misses $name] 3] < $need} {
          dict set misses $name [list $pin $slack $target $need]
        }
      }
    }
    set padded 0
    dict for {name miss} $misses {
      lassign $miss pin slack target need
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        puts [format "eco: hold %.1f ps at port %s not padded" $slack $name]
        continue
      }
      if {![dict exists $setups $name]} {
        error "eco: hold miss $name ($slack ps) is not in the plan step's candidates"
      }
      set setup [dict get $setups $name]
      if {$setup < $eco_hold_setup_margin} {
        puts [format "eco: hold %.1f ps at %s not padded, setup slack at SS %.1f ps" $slack $name $setup]
        continue
      }
      set count [expr {min(3, int(ceil($need / $eco_hold_step)))}]
      lassign [$iterm getAvgXY] found x y
      puts [format "eco: hold %.1f ps at %s against %.1f ps (setup %.1f ps): %d x %s" \
        $slack $name $target $setup $count $eco_hold_master]
      puts $out [list $name $count [dbu $x] [dbu $y]]
      incr padded
    }
    puts "eco: $padded data pins to pad for hold"
  }
  close $out
  exit
}

# BUFFERS
# The edits go in with the global router's incremental mode open, so that it
# lays guides for the new buffers' nets. Made before it, they were left with
# no guides and no wires, and the detailed route reported no violation.
remove_fillers
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
global_route -start_incremental
set added {}
set plan [open $plan_file]
foreach line [split [string trim [read $plan]] \n] {
  lassign $line name x y far
  set pins [lmap pin $far { get_pins $pin }]
  insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list $x $y] \
    -buffer_name eco_buffer -net_name eco_net
  set buffer_name [[[net_source [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst] getName]
  lappend added $buffer_name
  puts "eco: $buffer_name ($buffer_master) on $name for [llength $pins] loads at $x $y"
}
close $plan
set file [open $size_file]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  replace_cell $name $master
  lappend added $name
  puts "eco: $name sized to $master"
}
close $file
if {[file exists $hold_file]} {
  set file [open $hold_file]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name count x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $eco_hold_master -load_pins [list [get_pins $name]] \
        -location [list $x $y] -buffer_name eco_hold -net_name eco_hold_net
      lappend added [[[net_source [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst] getName]
    }
    puts "eco: $count x $eco_hold_master before $name"
  }
  close $file
}

# PLACEMENT
# Every other cell is locked, so that legalising moves only the new buffers.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

# NETS TO ROUTE AGAIN
# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That pin's nets are kept in eco_buffer_nets.txt, lose their wires in the
# next run too, and the stage is run again.
set touched [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set extra_file [file join $build eco_buffer_nets.txt]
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
puts "eco: [llength $added] cells added or sized ([join $added {, }]), [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set route_arguments [list -output_drc [file join $build eco_drc.rpt] \
  -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1]
set trace [file join $build eco_trace.log]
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
    puts "eco: DRT-1231 on $inst_name, its nets added to $extra_file"
  }
  error $message
}
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "eco: nets left without wires: $unrouted" }
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $build eco_antennas.rpt]

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage eco

# AFTER
extract eco
report_figures after
