# Tile routing

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners $level cts $::env(SDC)
set_propagated_clock [all_clocks]
set report [file join $build_root $level route_timing.rpt]
file delete $report

# Route globally on M2 to M5
# Trunks of the clock stay on M4 and M5, and every layer keeps a quarter of its tracks for pin access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file [file join $build_root $level congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners "groute" $report

# Repair what the global routes cost, then route the changes again
global_route -start_incremental
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "groute repaired" $report
write_db [stage_file $level groute odb]

# Check antennas on the global routes
# The kit's LEF has no antenna rules and no diode cell, so the check is kept as a guard.
set antennas [check_antennas]
puts "groute antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas
}

# Route in detail
set drc_report [file join $build_root $level route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
puts "route drc violations: [count_violations $drc_report]"
puts "route antenna violations: [check_antennas]"

# Time the routes as extracted
set spef [file join $build_root $level routed.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_corners "route" $report

# Repair hold on the extracted routes
# The estimates read the port paths 6 to 8 ps better than extraction does, and
# 6 ps of hold must stay for flat timing of the top.
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

# Take the wires off every net at a new or moved cell, and route those again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
puts "route drc violations after eco: [count_violations $drc_report]"

save_stage $level routed
