# Netlist of a DEF

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file $::env(NETLIST_DEF)
set out_file $::env(NETLIST_OUT)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]

foreach file [concat $def_file $macro_lefs] {
  if {![file readable $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Leave out the cells without logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_file
puts "wrote $out_file"
