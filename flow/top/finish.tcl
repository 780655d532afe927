# Top fill and final reports

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
# The stage before fill: the timing ECO, or the last power recovery stage
# where a level runs them (release 2.0)
open_corners [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco"}] $::env(SDC)
set_propagated_clock [all_clocks]
set report [file join $build_root $level final_timing.rpt]
file delete $report

# Fill the rows in each threshold flavour of the netlist, so that every filler matches the implant beside it
set fillers {}
foreach flavour [netlist_flavours [file join $build_root $level synth.v]] {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Count the routing faults again with the fill in place
set drc_report [file join $build_root $level final_drc.rpt]
drt::check_drc -output_file $drc_report
puts "final drc violations: [count_violations $drc_report]"

# Stop if a port's net has another name, which a netlist written from the
# layout would leave unjoined to the port
set renamed [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getNet] ne "NULL" && [[$bterm getNet] getName] ne [$bterm getName] ? [$bterm getName] : [continue]}
}]
if {[llength $renamed]} {
  error "ports on nets of other names: $renamed"
}

# Save the final database and DEF
save_stage $level final

# Time the extracted top at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF,
# once for each corner. Keep the extraction where routing faults are left, so
# that the timing of the rest can still be read.
set spef [file join $build_root $level final.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_insertion $report
report_corners "final" $report
report_design_area
