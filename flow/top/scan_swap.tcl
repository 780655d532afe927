# Top scan swap

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_file $level floorplan odb]
set block [ord::get_db_block]

if {$spare_islands} {
  read_spare_list $spare_list
}
swap_scan_flops $block $scan_enable_port $scan_exclude

# Report what the swap added to the cell area
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [block_cell_area $block]
puts [format "cell area %.1f um2 with taps, utilization %.1f%%" $cell_area [expr {100.0 * $cell_area / $core_area}]]

save_stage $level scan
