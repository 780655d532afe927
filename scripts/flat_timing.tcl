# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set scope $::env(FLAT_SCOPE)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set failures 0

proc report_item {name passed detail} {
  puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] "$::scope $::corner $name" $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "flat timing: $::scope at $::corner, $::failures failed"
  exit [expr {$::failures > 0}]
}

# Take the first file that exists, or stop with the places looked at
proc first_file {what candidates} {
  foreach pattern $candidates {
    set found [lsort [glob -nocomplain $pattern]]
    if {[llength $found] > 0} {
      return [lindex $found 0]
    }
  }
  report_item $what 0 "none of: $candidates"
  finish
}

proc final_netlist {level} {
  if {[info exists ::env(FLAT_NETLIST_$level)]} {
    return [first_file "$level netlist" [list $::env(FLAT_NETLIST_$level)]]
  }
  return [first_file "$level netlist" [list $::build_root/$level/final.v $::build_root/$level/final_netlist.v \
    $::build_root/signoff/$level/layout/final.v]]
}

proc final_spef {level} {
  if {[info exists ::env(FLAT_SPEF_$level)]} {
    return [first_file "$level parasitics" [list $::env(FLAT_SPEF_$level)]]
  }
  return [first_file "$level parasitics" [list $::build_root/$level/${level}_$::corner.spef $::build_root/$level/final_$::corner.spef $::build_root/$level/final.spef \
    $::build_root/signoff/$level/parasitics/$::corner.spef $::build_root/signoff/$level/parasitics/*$::corner*.spef]]
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Read the libraries of the corner
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach flavour {R L SL} {
  foreach name [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
      OA_${flavour}VT_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_$name]
  }
}
if {[llength $libraries] != 15} {
  report_item libraries 0 "[llength $libraries] of 15 cell libraries at $corner in $lib_dir"
  finish
}
puts "flat timing: reading [llength $libraries] libraries at $corner"
foreach library $libraries {
  read_liberty $library
}

# Read and link the netlists, then each level's parasitics
set tile_netlist [final_netlist merge_tile]
set tile_spef [final_spef merge_tile]
if {$scope eq "hierarchy"} {
  # The register files have a typical view only, so it serves at every corner
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [first_file "$macro view" [list $lib_dir/$macro.lib]]
  }
  set top_netlist [final_netlist margaret_mfnr]
  set top_spef [final_spef margaret_mfnr]
  set sdc [first_file "top constraints" constraints/margaret_mfnr.func.sdc]
  puts "flat timing: $top_netlist with $tile_netlist"
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design margaret_mfnr
  set tiles [get_cells -quiet u_tile*]
  if {[llength $tiles] != 8} {
    report_item tiles 0 "[llength $tiles] tile instances after linking, expected 8"
    finish
  }
  puts "flat timing: parasitics $top_spef, and $tile_spef at each tile"
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  set latency_limit 595
  set skew_limit 100
} else {
  set sdc [first_file "tile constraints" constraints/merge_tile.func.sdc]
  puts "flat timing: $tile_netlist alone"
  read_verilog $tile_netlist
  link_design merge_tile
  puts "flat timing: parasitics $tile_spef"
  read_spef $tile_spef
  set latency_limit 350
  set skew_limit 80
}
# Read the constraints with the tree marked as built, so that the port
# budgets count from the propagated mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Setup and hold
set text [captured {report_worst_slack -max; report_tns -max; report_worst_slack -min; report_tns -min}]
foreach {kind key} {setup max hold min} {
  if {![regexp "worst slack $key (\[-0-9.eE+]+)" $text -> wns] || ![regexp "tns $key (\[-0-9.eE+]+)" $text -> tns]} {
    report_item "$kind slack" 0 "unread report: $text"
    continue
  }
  report_item "$kind slack" [expr {$wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  if {$wns < 0.0} {
    # Show the worst failing paths in the log
    report_checks -path_delay $key -group_path_count 3 -fields {slew cap fanout}
  }
}

# Insertion delay and skew of the pixel clock at the registers
# The plan's budgets are of the tree itself, as the layout's own reports give
# them, so they are timed without the constraints' derates, which the slack
# checks above carry. With them, the early and late readings of one tree
# would add about 60 ps to its skew at SS.
unset_timing_derate

# Collect the rising-edge registers and every clock pin of the register files
# The timer counts a register file's write clock as no register, since it
# has no arc to an output. Lockup latches open on the falling edge and pass
# scan data only, so they stay out.
set clock [get_clocks clk_pix]
set sinks [dict create]
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
set memory_pins 0
foreach cell [get_cells -hierarchical -quiet -filter is_memory] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock] && $clock in [get_property $pin clocks]} {
      dict set sinks [get_full_name $pin] $pin
      incr memory_pins
    }
  }
}

# Find registers that no clock reaches
set clocked [dict create]
foreach each_clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $each_clock] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked [lmap pin [all_registers -clock_pins] {
  expr {[dict exists $clocked [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
if {[dict size $sinks] == 0 || [llength $unclocked] > 0} {
  report_item "clock pins" 0 [format "%d pins on clk_pix, %d registers on no clock, first %s" \
    [dict size $sinks] [llength $unclocked] [join [lrange $unclocked 0 2] ", "]]
  finish
}
puts [format "flat timing: %d clock pins on clk_pix, %d of them on register files" [dict size $sinks] $memory_pins]

# Read the late arrival of the rising edge at each pin
# The early arrival takes the low end of each pin's capacitance range in the
# kit's Liberty and comes 20 to 40 ps ahead of the late one at SS. Mixing the
# two, or the rising and the falling edge, reads as skew that the tree does
# not have.
set shortest 1e9
set longest -1e9
set sum 0.0
set untimed {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend untimed $name
    continue
  }
  set sum [expr {$sum + $arrival}]
  if {$arrival < $shortest} {
    set shortest $arrival
    set earliest $name
  }
  if {$arrival > $longest} {
    set longest $arrival
    set latest $name
  }
}
if {[llength $untimed] > 0} {
  report_item "clock latency" 0 "[llength $untimed] clock pins without an arrival, first [join [lrange $untimed 0 2] {, }]"
  finish
}
set mean [expr {$sum / [dict size $sinks]}]
puts [format "flat timing: earliest %s at %.1f ps, latest %s at %.1f ps" $earliest $shortest $latest $longest]

if {$corner eq "SS"} {
  report_item "insertion delay" [expr {$longest <= $latency_limit}] \
    [format "%.1f to %.1f ps at the registers, mean %.1f ps, limit %d ps" $shortest $longest $mean $latency_limit]
} else {
  puts [format "flat timing: $scope at $corner, insertion delay %.1f to %.1f ps, mean %.1f ps (limit set at SS)" \
    $shortest $longest $mean]
}
set skew [expr {$longest - $shortest}]
report_item "clock skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %d ps" $skew $skew_limit]

finish
