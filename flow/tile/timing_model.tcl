# Tile timing model for one corner

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "placed"}]
set flavours [netlist_flavours [file join $build_root $level synth.v]]

# Read the constraints without port drivers
# Their driving cell would count into every arc of the model.
set ::skip_port_drivers 1
open_stage $level $stage [cell_libs $flavours $corner] $::env(SDC)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner [file join $build_root $level ${design}_$corner.lib]
