# Layout picture

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

# Read the kit, the macros and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
  read_lef $lef
}
read_def $def_file

# Hide the rails and lower metals so that cells, macros and straps show
set options {}
foreach layer {M1 M2 M4 V1 V2 V3 V4} {
  lappend options -display_option [list Layers/$layer false]
}

# hide the supply nets, whose straps cover everything at the top
foreach net {Power Ground} {
  lappend options -display_option [list Nets/$net false]
}

save_image -width $width {*}$options $png_file
puts "wrote $png_file"
