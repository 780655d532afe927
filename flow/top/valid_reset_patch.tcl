# Valid gate: functional patch of release 1.1's routed top

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

# The patch reads release 1.1's patched top before fill and writes its own
# stages under a level of its own
set patch_level margaret_mfnr_valid_reset
set start_level margaret_mfnr_saturated
set cone_file [file join $build_root $patch_level cones.txt]
set report [file join $build_root $patch_level patch_timing.rpt]
set scan_flop SDFHx1_ASAP7_75t_R
# Cells of the patch stay within this distance of their first place
set patch_displacement {40 10}

# Open release 1.1's patched top as the start
set level $start_level
set ::clock_tree_built 1
open_corners patch $::env(SDC)
source [file join [file dirname [info script]] patch_start.tcl]
source [file join [file dirname [info script]] patch_cones.tcl]
if {[llength $new_registers]} {
  error "patch: release 1.2 adds no register, but the cones hold [llength $new_registers]"
}
source [file join [file dirname [info script]] patch_places.tcl]

foreach inst $added {
  set place [dict get $places $inst]
  if {$place eq {}} {
    error "patch: [$inst getName] has no connection to place it by"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Keep release 1.1's scan chains, which the patch does not touch
file copy -force [file join $build_root $start_level scan_chains.txt] [file join $build_root $patch_level scan_chains.txt]

source [file join [file dirname [info script]] patch_route.tcl]

# Report each new cell's place and its distance from its first place
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $places $inst] first_x first_y
  log_line $report [format "patch cell %s %s at %.3f %.3f um, %.1f um from its first place" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $first_x) + abs($y - $first_y)) / $dbu}]]
}

# Report the slew and load of the new and changed nets against their limits
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    log_line $report [format "patch net %s: driver %s, slew %.1f ps, load %.2f fF (SS)" $name \
      [get_full_name $pin] [get_property $pin slew_max] \
      [get_property [get_nets -of_objects $pin] capacitance]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_root $patch_level patch_electrical.rpt]
