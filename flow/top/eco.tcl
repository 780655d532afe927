# Top timing ECO on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners routed $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [file join $build_root $level eco_timing.rpt]
file delete $report

# Time the routed top on extracted wires
set spef [file join $build_root $level eco_before.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_corners "eco before" $report

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Resize on the late paths, with the routes held
# Sizing changes no net, so the wires of the cells that change or move are
# the only ones to route again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Registers stand still, and new or moved cells over the tiles go into the spine
hold_registers 1
set places [note_places]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_placing_again
keep_in_spine $places
detailed_placement -max_displacement $legal_displacement
repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again
keep_in_spine $places
detailed_placement -max_displacement $legal_displacement
hold_registers 0

# Route again the nets of every cell that was added, resized or moved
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
log_line $report "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $build_root $level eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
puts "eco drc violations: [count_violations $drc_report]"

# Later rounds on the stage's own routed extraction: mend the hold ends under
# the margin
proc routed_round {round} {
  global block build_root level platform_dir report drc_report min_routing_layer max_routing_layer
  set spef [file join $build_root $level eco_round$round.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  report_corners "eco round $round" $report
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  hold_registers 1
  set places [note_places]
  global_route -start_incremental
  lassign [mend_hold $::eco_hold_margin $::hold_mend_cell $::hold_mend_setup_reserve] mended kept
  log_line $report "eco round $round: $mended hold ends mended with $::hold_mend_cell, $kept left"
  keep_in_spine $places
  detailed_placement -max_displacement $::legal_displacement
  hold_registers 0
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
  log_line $report "eco round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
    puts "eco round $round drc violations: [count_violations $drc_report]"
  }
  return [dict size $touched]
}

for {set round 2} {$round <= $eco_rounds} {incr round} {
  if {[routed_round $round] == 0} {
    break
  }
}

# Output hold against the ISP's tree, on the stage's own routed extraction
# The constraints are changed for this session alone; the later stages and
# sign-off read them as written.
set spef [file join $build_root $level eco_ports.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set outputs [hold_outputs_from_outside $outside_latency_ff]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
hold_registers 1
set places [note_places]
global_route -start_incremental
set mended 0
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
  set count [mend_output_hold $outputs $port_hold_margin $hold_mend_cell $hold_mend_setup_reserve]
  log_line $report "eco ports round $round: $count output ports given a delay cell against a tree of $outside_latency_ff ps at FF"
  incr mended $count
  if {$count == 0} {
    break
  }
}
keep_in_spine $places
detailed_placement -max_displacement $legal_displacement
hold_registers 0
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
log_line $report "eco ports: $mended delay cells, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  puts "eco ports drc violations: [count_violations $drc_report]"
}

save_stage $level eco
