# Netlist of a saved stage

source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set stage $::env(STAGE)

# Read the stage without timing views
read_db [stage_file $level $stage odb]

# Write the logic cells only
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] [stage_file $level ${stage}_netlist v]
puts "wrote [stage_file $level ${stage}_netlist v]"
