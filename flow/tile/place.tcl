# Tile placement

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] settings.tcl]

set flavours [netlist_flavours [file join $build_root $level synth.v]]
open_stage $level pdn [cell_libs $flavours SS] $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by location
set flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
set chains [stitch_scan_chains $block $scan_chain_count $scan_in_port $scan_out_port $sync_first_stage $flavour]
write_scan_chains $chains [file join $build_root $level scan_chains.txt]

# Buffer high fanout nets, scan_en among them
set_max_fanout $scan_max_fanout [current_design]
repair_design
puts "scan_en drives [llength [get_pins -of_objects [get_nets -of_objects [get_ports $scan_enable_port]] -filter direction==input]] pins"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report [file join $build_root $level place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_tns
report_design_area
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report

save_stage $level placed
