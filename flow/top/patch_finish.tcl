# Patched top: fill and final reports

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set level $::env(PATCH_LEVEL)
set ::clock_tree_built 1
open_corners patch $::env(SDC)
set_propagated_clock [all_clocks]
set report [file join $build_root $level final_timing.rpt]
file delete $report

# Fill the rows in each threshold flavour of the netlist, as for release 1.0
set fillers {}
foreach flavour [netlist_flavours [file join $build_root $level synth.v]] {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Count the routing faults with the fill in place
set drc_report [file join $build_root $level final_drc.rpt]
drt::check_drc -output_file $drc_report
puts "final drc violations: [count_violations $drc_report]"

save_stage $level final

# Time the extracted top at both corners
set spef [file join $build_root $level final.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_insertion $report
report_corners "final" $report
report_design_area
