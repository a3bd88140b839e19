# CLOCK TRUNK
# The trunk runs from the clk pin west along the north band to the spine's
# east strip and down it to the channel, with a buffer every trunk_pitch
# um. Its last buffer is the H centre. Two leg buffers beside the pin edges
# of the columns drive the partitions' clock pins, north and south at equal
# distance, since the north row is flipped. The top's own sinks hang on
# return branches from the H centre and never on the trunk above it.
source [file join $root flow $level floorplan.tcl]

proc trunk_inst {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Buffers from (x0, y0) north or south to y1, then east or west to x1, at
# most feed_pitch um apart. Their output nets are returned.
proc feed_line {region input x0 y0 x1 y1} {
  global trunk_buffer feed_pitch
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $feed_pitch))}]
  set step [expr {$length / max($count, 1)}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$index * $step}]
    if {$distance <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - abs($y1 - $y0))}]
      set y $y1
    }
    set output [trunk_net clknet_${region}_feed_$index]
    drive [trunk_inst clkbuf_${region}_feed_$index $trunk_buffer $x $y] $input $output
    lappend nets $output
    set input $output
  }
  puts [format "cts: %s feed of %d buffers over %.1f um" $region $count $length]
  return $nets
}

proc build_trunk {root_net} {
  global trunk_buffer trunk_pitch partition_channel halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # LOADS
  set west_pins {}
  set east_pins {}
  set own {}
  lassign [spine] spine_left spine_right
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in [block_masters]} {
      if {[dbu [[$inst getBBox] xMax]] <= $spine_left + 0.01} { lappend west_pins $iterm } else { lappend east_pins $iterm }
    } else {
      lappend own $iterm
    }
  }
  foreach iterm [concat $west_pins $east_pins $own] { $iterm disconnect }

  # PATH
  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set start_x [expr {[dbu [$core xMax]] - 2.0}]
  set band_y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
  set strip_x [expr {$spine_right - $halo - 4.0}]
  lassign [partition_size] part_width part_height
  set centre_y [expr {[dbu [$core yMin]] + $part_height + $partition_channel / 2}]
  set band_length [expr {$start_x - $strip_x}]
  set length [expr {$band_length + $band_y - $centre_y}]
  set count [expr {int(ceil($length / $trunk_pitch))}]
  set step [expr {$length / $count}]

  # TRUNK BUFFERS
  set trunk_nets {}
  set input $root_net
  for {set index 0} {$index <= $count} {incr index} {
    set distance [expr {$index * $step}]
    if {$distance <= $band_length} {
      set x [expr {$start_x - $distance}]
      set y $band_y
    } else {
      set x $strip_x
      set y [expr {$band_y - ($distance - $band_length)}]
    }
    set output [trunk_net clknet_trunk_$index]
    drive [trunk_inst clkbuf_trunk_$index $trunk_buffer $x $y] $input $output
    lappend trunk_nets $output
    set input $output
  }
  set centre $input
  puts [format "cts: trunk of %d buffers, %.1f um apart, over %.1f um to the H centre at (%.1f, %.1f)" \
    [expr {$count + 1}] $step $length $strip_x $centre_y]

  # H LEGS
  set legs {}
  foreach side {west east} pins [list $west_pins $east_pins] \
      x [list [expr {$spine_left + $halo + 1.0}] [expr {$spine_right - $halo - 2.0}]] {
    set net [trunk_net clknet_leg_$side]
    drive [trunk_inst clkbuf_leg_$side $trunk_buffer $x $centre_y] $centre $net
    foreach iterm $pins { $iterm connect $net }
    lappend legs $net
  }

  # RETURN BRANCHES
  # The north band and the spine get a branch each, so that the tree builder
  # balances the band's ends against each other, not against the spine. Each
  # branch's head stands at its sinks' centre and is fed from the H centre
  # by buffers at most feed_pitch um apart, up the spine strip and along the
  # band. In closure run R6 the tree builder moved the band's head there and
  # left 257 um of wire behind it, which read 52 ps later extracted than
  # estimated and clocked the index port's registers 117 ps after the
  # spine's at sign-off.
  set band_bottom [expr {[dbu [$core yMin]] + 2 * $part_height + $partition_channel}]
  set region_sinks [dict create spine {} band {}]
  foreach iterm $own {
    set box [[$iterm getInst] getBBox]
    set region [expr {[dbu [$box yMin]] >= $band_bottom - 1.0 ? "band" : "spine"}]
    dict lappend region_sinks $region $iterm
  }
  set branches {}
  foreach region {spine band} offset {2.0 4.0} {
    set sinks [dict get $region_sinks $region]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + [dbu $x]}]
      set sum_y [expr {$sum_y + [dbu $y]}]
    }
    set head_x [expr {$sum_x / [llength $sinks]}]
    set head_y [expr {$sum_y / [llength $sinks]}]
    set feed [feed_line $region $centre [expr {$strip_x - $offset}] [expr {$centre_y + $offset}] $head_x $head_y]
    lappend legs {*}$feed
    set net [trunk_net clk_$region]
    drive [trunk_inst clkbuf_${region}_0 $trunk_buffer $head_x $head_y] [expr {[llength $feed] ? [lindex $feed end] : $centre}] $net
    foreach iterm $sinks { $iterm connect $net }
    lappend branches $net
    puts [format "cts: %s branch head at (%.1f, %.1f) for %d sinks" $region $head_x $head_y [llength $sinks]]
  }
  return [list $branches [concat $trunk_nets $legs]]
}

# Register and SRAM clock pins below a net, through buffers and clock gates.
proc branch_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [$inst getFirstOutput]
    set master [[$inst getMaster] getName]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && ([string match BUF* $master] || [string match ICG* $master])} {
      lappend found {*}[branch_sinks [$out getNet]]
    } else {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Each return branch's head gains buffers until its sinks sit just under the
# partitions' mean. Each added buffer stands beside the head. The band's
# index port registers launch into the spine's lookup and result logic, so
# the band lands at or below the spine's mean, never above it.
proc balance_return {branches target} {
  global trunk_buffer
  set block [ord::get_db_block]
  set limit $target
  foreach net $branches {
    set region [string range [$net getName] 4 end]
    set head [$block findInst clkbuf_${region}_0]
    set sinks [branch_sinks $net]
    lassign [$head getLocation] x y
    set added 0
    while 1 {
      estimate_parasitics -placement
      set mean [mean_latency $sinks]
      set step [expr {[get_property [get_pins clkbuf_${region}_0/Y] arrival_max_rise] - [get_property [get_pins clkbuf_${region}_0/A] arrival_max_rise]}]
      if {$mean + $step > $limit || $added >= 12} break
      incr added
      set input [[$head findITerm A] getNet]
      set buffer_net [trunk_net clknet_${region}_$added]
      set inst [trunk_inst clkbuf_${region}_$added $trunk_buffer [dbu $x] [expr {[dbu $y] + 1.08 * $added}]]
      [$head findITerm A] disconnect
      drive $inst $input $buffer_net
      [$head findITerm A] connect $buffer_net
    }
    puts [format "cts: %d buffers added to the %s branch, its %d sinks at %.1f ps against %.1f" \
      $added $region [llength $sinks] $mean $limit]
    set limit [expr {min($limit, $mean)}]
  }
}

# The partitions' registers sit at their clock pins' arrival plus the
# internal latency of the timing view, the mean of its min and max arcs.
proc internal_latency {master_name} {
  set views [expr {[info exists ::env(SCE_BLOCK_VIEWS)] ? "$::env(SCE_BLOCK_VIEWS)_" : ""}]
  set file [file join $::root build flow $master_name ${master_name}_${views}slow.lib]
  set text [read [set channel [open $file]]][close $channel]
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[0-9.\]+)\""
    if {![regexp $pattern $text -> value]} { error "$file: no ${kind}_clock_tree_path" }
    set $kind $value
  }
  return [expr {($min + $max) / 2.0}]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc partition_mean {} {
  set pins {}
  set internal {}
  foreach inst [macros] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni [block_masters]} continue
    lappend pins [get_pins [$inst getName]/clk]
    lappend internal [internal_latency $master_name]
  }
  set mean [expr {[mean_latency $pins] + [tcl::mathop::+ {*}$internal] / [llength $internal]}]
  puts [format "cts: partitions' clock pins at %.1f ps, their registers at %.1f ps on average" [mean_latency $pins] $mean]
  return $mean
}
