# SCAN FLOP SWAP
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "port $name is missing" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$inst getName]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} continue
    if {[string match SDF* $master_name]} continue
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} { error "$name ($master_name) has no scan flop of the same function" }
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] ${name}__scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# SCAN STITCHING
# A flop whose name marks it as a synchronizer's first stage; its chain
# successor is forced to be the stage it feeds.
proc first_stage {inst} {
  regexp {(^|\.)stage1\$} [$inst getName]
}

# The stage that a first stage feeds, through its reset gating if any.
proc next_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDF* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { return $load }
          continue
        }
        if {![$master isSequential] && ![$master isBlock]} {
          lappend next_nets [[$load getFirstOutput] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

proc snake_order {flops band} {
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} { set sorted [lreverse $sorted] }
    foreach item $sorted { lappend ordered [lindex $item 1] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc keep_synchronizers_whole {ordered} {
  set result {}
  set moved {}
  foreach inst $ordered {
    if {[dict exists $moved $inst]} continue
    lappend result $inst
    if {[first_stage $inst]} {
      set next [next_flop $inst]
      if {$next eq "NULL"} { error "[$inst getName] feeds no flop" }
      dict set moved $next 1
      set position [lsearch -exact $result $next]
      if {$position >= 0} { set result [lreplace $result $position $position] }
      lappend result $next
    }
  }
  return $result
}

proc split_chains {ordered count} {
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set i 1} {$i <= $count} {incr i} {
    set end [expr {$i == $count ? $total : ($total * $i) / $count}]
    # A chain never ends on a first stage: the stage it feeds joins it.
    while {$end < $total && [first_stage [lindex $ordered [expr {$end - 1}]]]} { incr end }
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

proc free_scan_output {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  }
  if {$net eq "NULL" || $loads > 0} {
    if {$net ne "NULL"} { $port disconnect }
    set net [odb::dbNet_create $block ${name}__chain]
    $port connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $driver }
  }
  return $net
}

proc stitch_chain {flops bit buffer_master} {
  set block [ord::get_db_block]
  set net [port_net scan_in\[$bit\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]__scan_q]
      $output connect $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [free_scan_output scan_out\[$bit\]]
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {scan_ports report} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set band [ord::microns_to_dbu 5.4]
  set taken {}
  set out [open $report w]
  dict for {clock bits} $scan_ports {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {[dict exists $taken $inst]} { error "[$inst getName] is clocked by two clocks" }
      dict set taken $inst $clock
      lappend flops $inst
    }
    set ordered [keep_synchronizers_whole [snake_order $flops $band]]
    set chains [split_chains $ordered [llength $bits]]
    foreach chain $chains bit $bits {
      stitch_chain $chain $bit $buffer_master
      puts "scan: chain $bit in $clock has [llength $chain] flops"
      puts $out "chain $bit $clock [llength $chain]"
      foreach inst $chain { puts $out "  [$inst getName]" }
    }
  }
  close $out
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $taken $inst]} {
      error "[$inst getName] is in no clock domain of the scan plan"
    }
  }
}
