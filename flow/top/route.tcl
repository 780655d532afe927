# Top routing

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners cts $::env(SDC)
set_propagated_clock [all_clocks]
set report [file join $build_root $level route_timing.rpt]
file delete $report

# Route globally on M2 to M7
# M8 and M9 carry only the supply mesh. Clock wires stay on M5 and above, out of
# the spine's crowded lower layers, where detours cost the west branch 40 ps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $build_root $level congestion.rpt] -verbose
estimate_parasitics -global_routing
report_insertion $report
report_corners "groute" $report

# Free the long nets for repair, now that their routes are known
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[regexp {^long_(drive|repeat)} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr freed
    }
  }
}
puts "long nets: $freed freed for repair"

# Repair timing on the global routes and route the changes incrementally
# Registers stand still, and new or moved cells over the tiles go into the spine
hold_registers 1
set places [note_places]
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_placing_again
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -skip_placing_again
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
keep_in_spine $places
detailed_placement -max_displacement $legal_displacement
hold_registers 0
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "groute repaired" $report
write_db [stage_file $level groute odb]

# Check antennas on the global routes
# ASAP7's LEF carries no antenna rules and the kit has no diode, so bridges are the only repair.
set antennas [check_antennas]
puts "groute antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Detailed route
set drc_report [file join $build_root $level route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
puts "route drc violations: [count_violations $drc_report]"
puts "route antenna violations: [check_antennas]"

save_stage $level routed
