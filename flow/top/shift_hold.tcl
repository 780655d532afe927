# Top hold in scan shift, on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The flow's other stages time the functional mode alone, where the two
# clocks are asynchronous. In shift one scan clock drives both clock ports, so
# a crossing whose capture register is outside the chains is timed there as
# a synchronous hold path, which only this stage sees.
set shift_hold_margin 10
set shift_hold_rounds 6

set ::clock_tree_built 1
open_corners [expr {[info exists ::env(SHIFT_FROM)] ? $::env(SHIFT_FROM) : "patch"}] $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [file join $build_root $level shift_hold_timing.rpt]
file delete $report
set drc_report [file join $build_root $level shift_hold_drc.rpt]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Mend the shift hold ends under the margin, one delay cell a round, each
# round on the stage's own routed extraction
set total 0
for {set round 1} {$round <= $shift_hold_rounds + 1} {incr round} {
  set spef [file join $build_root $level shift_hold_round$round.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  report_corners "shift hold round $round" $report
  if {$round > $shift_hold_rounds} {
    break
  }

  # Insert the delay cells with the registers held
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  hold_registers 1
  set places [note_places]
  global_route -start_incremental
  lassign [mend_hold $shift_hold_margin $hold_mend_cell $hold_mend_setup_reserve] mended kept
  log_line $report "shift hold round $round: $mended ends mended with $hold_mend_cell, $kept left"
  keep_in_spine $places
  detailed_placement -max_displacement $legal_displacement
  hold_registers 0

  # Route again the nets of every cell that was added or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_line $report "shift hold round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    break
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  puts "shift hold round $round drc violations: [count_violations $drc_report]"
  incr total $mended
}

# List the ends still under the margin, and stop if one misses
set missed 0
foreach path_end [find_timing_paths -path_delay min -slack_max $shift_hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  log_line $report [format "shift hold: %s under the margin, %.1f ps" [get_full_name [$path_end pin]] $slack]
  if {$slack < 0.0} {
    incr missed
  }
}
log_line $report "shift hold: $total delay cells, $missed ends missed"
if {$missed > 0} {
  error "shift hold: $missed ends still miss"
}

save_stage $level shift_hold
