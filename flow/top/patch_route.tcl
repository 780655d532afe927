# Patch route: legalize, route and time the patched top

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Legalize the new cells in free sites, with every start cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement $patch_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  if {![dict exists $places $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [dict get $places $inst] first_x first_y
  if {abs($x - $first_x) + abs($y - $first_y) > 20 * $dbu} {
    puts [format "patch: %s placed %.1f um from its first place" [$inst getName] \
      [expr {double(abs($x - $first_x) + abs($y - $first_y)) / $dbu}]]
  }
}

# Estimate the new wires before routing
estimate_parasitics -placement
report_corners "patch placed" $report

# Route the new and changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_line $report "patch: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $build_root $patch_level patch_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
log_line $report "patch drc violations: [count_violations $drc_report]"

# Time the patched top on its own extraction
set spef [file join $build_root $patch_level patch.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_corners "patch routed" $report
foreach inst [concat $new_registers $changed_registers] {
  set data_pin [get_pins [$inst getName]/D]
  set clock_pin [get_pins [$inst getName]/CLK]
  log_line $report [format "patch: %s setup %.1f ps, hold %.1f ps, clock at %.1f ps (SS)" [$inst getName] \
    [get_property $data_pin slack_max] [get_property $data_pin slack_min] [pin_latency $clock_pin SS]]
}

# List the nets that the patch routed again
set channel [open [file join $build_root $patch_level patch_nets.txt] w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

save_stage $patch_level patch
