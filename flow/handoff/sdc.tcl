# Constraints of one mode as the routed layout reads them

source [file join [file dirname [info script]] layout.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set out_dir [file join $handoff_root $level]
set source_sdc [expr {[info exists ::env(SOURCE_SDC)] ? $::env(SOURCE_SDC) : "constraints/$level.$mode.sdc"}]
need_files [list $source_sdc]

# Load the slow and fast corners, as the layout does
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $level $corner] {
    read_liberty -corner $corner $lib
  }
}
read_layout $level
foreach corner {SS FF} {
  set spef [file join $out_dir ${level}_$corner.spef]
  need_files [list $spef]
  read_spef -corner $corner $spef
}

# Read the constraints against the built tree
# The port budgets then name the register nearest the mean clock arrival as their reference pin.
set ::clock_tree_built 1
read_sdc $source_sdc

set sdc_file [file join $out_dir $level.$mode.sdc]
write_sdc -no_timestamp $sdc_file.new
write_marked $sdc_file "# $level $mode constraints, $source_sdc as the routed layout reads it" [read_text $sdc_file.new]
file delete $sdc_file.new
puts "handoff: wrote $sdc_file"
