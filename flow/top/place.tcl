# Top placement

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] settings.tcl]

set flavours [netlist_flavours [file join $build_root $level synth.v]]
set tile_dir [file join $build_root $tile_level]
set libs [concat [cell_libs $flavours SS] $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib \
  [file join $tile_dir ${tile_level}_SS.lib]]
open_stage $level pdn $libs $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Give M8 and M9 resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Place for timing
global_placement -timing_driven -density $place_density

# Put a strip of top flops ahead of the tile chains of each top chain
set flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
set chains [stitch_top_chains $block $scan_chain_count $scan_in_port $sync_first_stage $flavour]
write_scan_chains $chains [file join $build_root $level scan_chains.txt]

# Buffer high fanout nets, scan_en among them
set_max_fanout $scan_max_fanout [current_design]
repair_design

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
