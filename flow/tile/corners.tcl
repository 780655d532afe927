# Tile corners

# Open a saved stage with the slow and fast libraries as two corners
proc open_corners {level stage sdc} {
  set flavours [netlist_flavours [file join $::build_root $level synth.v]]
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [cell_libs $flavours $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_file $level $stage odb]
  read_sdc $sdc
  set_parasitics
  set_dont_use_cells
}

proc log_line {report line} {
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

# Print worst slack and total negative slack at each corner, and add the worst paths to a report
proc report_corners {title report} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    log_line $report [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded >> $report
  }
}

# Print the insertion delay at the registers and the skew at each corner
proc report_clock_insertion {clock report} {
  foreach corner {SS FF} {
    log_line $report [format "insertion %s: mean %.1f ps at the registers" $corner [mean_clock_arrival $clock $corner]]
    with_output_to_variable latency { report_clock_latency -clock $clock -scenes $corner }
    with_output_to_variable skew { report_clock_skew -clock $clock -scenes $corner }
    log_line $report $latency
    log_line $report $skew
  }
}

proc count_violations {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set channel [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
