# The tree builder balances the top's registers to the partitions' pins
# plus their longest internal path, and overshoots, so that the top's
# registers are clocked well after the partitions' own. Delay buffers that
# feed only top registers are taken out until those registers sit at or
# just under the partitions' mean, as the clocking plan asks.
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

# Register and block clock pins below a net, through buffers and clock gates.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend found $iterm; continue }
    set out [$inst findITerm Y]
    if {$out eq "NULL"} { set out [$inst findITerm GCLK] }
    if {$out ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} && [$out getNet] ne "NULL" \
        && ([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
      lappend found {*}[sinks_below [$out getNet]]
    } elseif {[$master isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc balance_to_blocks {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block_pins {}
  set internal {}
  foreach inst [macros] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni [block_masters]} continue
    lappend block_pins [get_pins [$inst getName]/clk]
    lappend internal [internal_latency $master_name]
  }
  set target [expr {[mean_latency $block_pins] + [tcl::mathop::+ {*}$internal] / [llength $internal]}]
  set registers [all_registers -clock_pins -clock clk]
  puts [format "cts: partitions' registers at %.1f ps on average, the top's at %.1f ps" \
    $target [mean_latency $registers]]

  # Chains of delay buffers: the head's input is not driven by another one.
  # A chain can feed the sinks of another, so the pass is repeated.
  set removed 0
  for {set pass 0} {$pass < 3 && [mean_latency $registers] > $target} {incr pass} {
    set heads {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} continue
      lappend heads [$inst getName]
    }
    set removed_before $removed
    foreach name $heads {
      set chain [list [$block findInst $name]]
      while 1 {
        set next {}
        set iterms [[[[lindex $chain end] findITerm Y] getNet] getITerms]
        if {[llength $iterms] == 2} {
          foreach iterm $iterms {
            if {[string match delaybuf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} { set next [$iterm getInst] }
          }
        }
        if {$next eq ""} break
        lappend chain $next
      }
      set feeds_block 0
      set pins {}
      foreach iterm [sinks_below [[[lindex $chain end] findITerm Y] getNet]] {
        if {[[[$iterm getInst] getMaster] getName] in [block_masters]} { set feeds_block 1; break }
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      if {$feeds_block || [llength $pins] == 0} continue
      set excess [expr {[mean_latency $pins] - $target}]
      set head [[lindex $chain 0] getName]
      set step [expr {[get_property [get_pins $head/Y] arrival_max_rise] - [get_property [get_pins $head/A] arrival_max_rise]}]
      set count [expr {min([llength $chain], int(ceil($excess / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        bypass_buffer [lindex $chain $index]
        incr removed
      }
    }
    estimate_parasitics -placement
    if {$removed == $removed_before} break
  }
  puts [format "cts: %d delay buffers taken out, the top's registers now at %.1f ps on average" \
    $removed [mean_latency $registers]]
}

balance_to_blocks
