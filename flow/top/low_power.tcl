# Power recovery of release 1.2's routed top: shared procedures of the stages
#
# Each stage opens the database of the stage before it, changes cells, routes
# again only the nets whose pins changed, and saves a stage of its own under
# the level margaret_mfnr_low_power. The port hold cells of release 1.0.1, the
# hold cells, the clock network, the macros and the scan ports' cells are
# never changed here.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The level whose stages these are: release 1.3 by default, or release 2.0,
# which runs the same stages on its own routed top after the output hold stage
set lp_level [expr {[info exists ::env(LP_LEVEL)] ? $::env(LP_LEVEL) : "margaret_mfnr_low_power"}]
set report [file join $build_root $lp_level $::env(LP_STAGE)_timing.rpt]
file delete $report

# Open a stage with both corners, time it on its own extraction, and note each
# cell's master and place
proc lp_open {level stage} {
  set ::level $level
  set ::clock_tree_built 1
  file delete [file join $::build_root $::lp_level $::env(LP_STAGE)_nets.txt]
  open_corners $stage $::env(SDC)
  set_propagated_clock [all_clocks]
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDefUnits]
  set spef [file join $::build_root $::lp_level $::env(LP_STAGE)_start.spef]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set ::before [dict create]
  set ::touch_free {}
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![$inst isDoNotTouch]} {
      lappend ::touch_free [$inst getName]
    }
  }
  log_line $::report "$::env(LP_STAGE): [expr {[dict size $::before] - [llength $::touch_free]}] cells marked dont_touch at the start"
  lp_report "$::env(LP_STAGE) start"
}

# Report both corners into the stage's report
proc lp_report {title} {
  report_corners $title $::report
}

# Return the hold slack of each given pin in shift, by name, with scan_en held
# high for the call so that the scan inputs' paths are timed; the constraints
# hold it low elsewhere. One call times the top once.
proc lp_shift_hold {pins} {
  set_case_analysis 1 [get_ports scan_en]
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks [get_full_name $pin] [get_property $pin slack_min]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $slacks
}

# Return the pins over a slew or load limit at either corner, with the nets
# that the constraints hold constant judged too, as the sign-off judges them
proc lp_over_limits {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set over [dict create]
  foreach corner {SS FF} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $corner }
    foreach line [split $text "\n"] {
      if {[regexp {VIOLATED} $line]} {
        dict set over [string map {\\ {}} [lindex $line 0]] 1
      }
    }
  }
  # The functional constraints hold both low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $over
}

# Return whether a cell is one that no stage may change
proc lp_kept {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  if {[regexp {^(port_hold|hold)} $name]} {
    return 1
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Hold every cell that no stage may change as it is
proc lp_hold_kept {} {
  set kept 0
  foreach inst [$::block getInsts] {
    if {[lp_kept $inst]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}

# Hold the cells between the input ports and their first registers. Against the
# ISP's tree, balanced about 45 ps later than the block's mean clock arrival that
# the constraints count port delays from, these paths have less setup slack than
# the stage sees, so a slower cell there would break the port check.
proc lp_hold_input_cones {} {
  set held 0
  set seen [dict create]
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $held
}

# Hold the cells between the registers and the output ports. Against the ISP's
# tree these paths have less hold slack than the constraints give, so a faster
# path there would break the port check at FF.
proc lp_hold_output_cones {} {
  set held 0
  set seen [dict create]
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$in getNet]
        }
      }
    }
  }
  return $held
}

# Return the cells whose master changed since lp_open, and the names of cells removed
proc lp_changes {} {
  set resized {}
  set removed {}
  dict for {name entry} $::before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
    } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
      lappend resized $inst
    }
  }
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      lappend added $inst
    }
  }
  return [list $resized $removed $added]
}

# Legalize the changed cells with every other cell held, then route again every
# net that touches a changed cell, and the nets given
proc lp_route {changed nets} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {10 2}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getLocation] ne [lindex [dict get $::before $name] 1]} {
      incr moved
    }
  }
  log_line $::report "$::env(LP_STAGE): [llength $changed] cells changed, $moved of them moved by legalizing"
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_line $::report "$::env(LP_STAGE): [dict size $touched] nets routed again"
  global_route -end_incremental
  set drc_report [file join $::build_root $::lp_level $::env(LP_STAGE)_drc.rpt]
  detailed_route -output_drc $drc_report -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -verbose 1
  log_line $::report "$::env(LP_STAGE) drc violations: [count_violations $drc_report]"
  # Each routing of the stage adds its nets to the stage's list
  set channel [open [file join $::build_root $::lp_level $::env(LP_STAGE)_nets.txt] a]
  puts $channel [join [lsort [dict keys $touched]] "\n"]
  close $channel
}

# Hold the routes of every net as they stand until the stage routes again
proc lp_start_routing {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Time the routed stage on its own extraction, write the changes and save it
proc lp_save {stage resized removed added} {
  set spef [file join $::build_root $::lp_level $stage.spef]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  lp_report "$stage routed"
  report_insertion $::report
  set channel [open [file join $::build_root $::lp_level $stage\_changes.tsv] w]
  foreach inst $resized {
    puts $channel "resized\t[$inst getName]\t[lindex [dict get $::before [$inst getName]] 0]\t[[$inst getMaster] getName]"
  }
  foreach name $removed {
    puts $channel "removed\t$name\t[lindex [dict get $::before $name] 0]\t-"
  }
  foreach inst $added {
    puts $channel "added\t[$inst getName]\t-\t[[$inst getMaster] getName]"
  }
  close $channel
  log_line $::report "$stage: [llength $resized] resized, [llength $removed] removed, [llength $added] added"
  # Give back the cells that this stage held, so that the database keeps only
  # the marks that it came with
  foreach name $::touch_free {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  save_stage $::lp_level $stage
}
