set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(SCE_LEVEL)
set build [file join $root build flow $level]
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join $root flow $level settings.tcl]

# Eight threads, or SCE_THREADS where a stage names its own count (the
# detailed routes, Makefile ROUTE_THREADS).
set_thread_count [expr {[info exists ::env(SCE_THREADS)] ? $::env(SCE_THREADS) : 8}]
# The flow times the functional mode with the scan ports free, so that
# the scan enable is buffered and shift paths are repaired with the rest.
if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
}

# LIBRARIES
set corner_tags {slow SS fast FF typical TT}
set corner_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc liberty_files {corner} {
  global platform vt_flavours macro_masters corner_tags corner_dates build
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_flavours {
    dict for {group date} $corner_dates {
      set name asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
      if {$group ne "SEQ"} { append name .gz }
      lappend files [file join $platform lib NLDM $name]
    }
  }
  # The port driver of the constraints is an RVT buffer, which the netlist never uses.
  lappend files [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
  foreach master $macro_masters {
    lappend files [file join $platform lib NLDM $master.lib]
  }
  # A top is built against its blocks' placed or clock-tree views
  # (SCE_BLOCK_VIEWS=place or cts) and signed off against their final ones.
  set views [expr {[info exists ::env(SCE_BLOCK_VIEWS)] ? "$::env(SCE_BLOCK_VIEWS)_" : ""}]
  foreach block [block_masters] {
    lappend files [file join $::root build flow $block ${block}_$views$corner.lib]
  }
  return $files
}

proc lef_files {} {
  global platform vt_flavours macro_masters
  set files [list [file join $platform lef asap7_tech_1x_201209.lef]]
  foreach vt $vt_flavours {
    lappend files [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach master $macro_masters {
    lappend files [file join $platform lef $master.lef]
  }
  foreach block [block_masters] {
    lappend files [file join $::root build flow $block $block.lef]
  }
  return $files
}

proc block_masters {} {
  if {[info exists ::hard_blocks]} { return $::hard_blocks }
  return {}
}

# With more than one corner named, each corner's Liberty is read under its
# own name, so that repair sees every corner at once.
proc read_libraries {corners} {
  source [file join $::platform liberty_suppressions.tcl]
  suppress_message ORD 2056
  if {[llength $corners] == 1} {
    foreach file [liberty_files $corners] { read_liberty $file }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
  }
}

proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
  # SLVT serves the clock tree's buffers alone (a level's clock.tcl); the
  # clock gates' copies are made by the flow's own script. Repair may use
  # those buffer masters on data nets too, and make targets-part and
  # targets-top count every SLVT cell into the share.
  if {"SL" in $::vt_flavours} {
    set_dont_use *_ASAP7_75t_SL
    set masters {}
    foreach name {cts_root_buffer cts_buffers cts_sink_buffer leaf_buffer sram_buffer_master trunk_buffer} {
      if {[info exists ::$name]} { lappend masters {*}[set ::$name] }
    }
    set masters [lsearch -all -inline $masters *_SL]
    if {[llength $masters]} { unset_dont_use $masters }
  }
}

proc read_constraints {} {
  global root level
  read_sdc [file join $root constraints $level.sdc]
}

proc load_stage {stage {corners slow}} {
  global build platform
  read_libraries $corners
  read_db [file join $build $stage.odb]
  read_constraints
  source [file join $platform setRC.tcl]
  set_cell_rules
}

proc save_stage {stage} {
  global build
  write_db [file join $build $stage.odb]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc macros_of {master_name} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} { string compare [$a getName] [$b getName] }

proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }
