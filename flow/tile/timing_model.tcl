# Tile timing model for one corner

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set flavours [netlist_flavours [file join $build_root $level synth.v]]

# Read the constraints without port drivers
# Their driving cell would count into every arc of the model.
set ::skip_port_drivers 1
set ::clock_tree_built [expr {$stage ne "placed"}]
open_stage $level $stage [cell_libs $flavours $corner] $::env(SDC)

# Extract a routed tile, and estimate one that is only placed
if {$stage in {routed final}} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $build_root $level ${design}_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner [file join $build_root $level ${design}_$corner.lib]
