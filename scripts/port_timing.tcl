# Port paths against an outside clock tree

set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : ""}]
set outside_target [expr {[info exists ::env(PORT_LATENCY)] ? $::env(PORT_LATENCY) : 595}]
set failures 0

proc report_item {name passed detail} {
  puts [format "%s  %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "port timing: at $::corner, $::failures failed"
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
  if {[info exists ::env(PORT_NETLIST_$level)]} {
    return [first_file "$level netlist" [list $::env(PORT_NETLIST_$level)]]
  }
  return [first_file "$level netlist" [list $::build_root/$level/final.v $::build_root/$level/final_netlist.v \
    $::build_root/signoff/$level/layout/final.v]]
}

proc final_spef {level} {
  if {[info exists ::env(PORT_SPEF_$level)]} {
    return [first_file "$level parasitics" [list $::env(PORT_SPEF_$level)]]
  }
  return [first_file "$level parasitics" [list $::build_root/$level/${level}_$::corner.spef \
    $::build_root/$level/final_$::corner.spef $::build_root/$level/final.spef \
    $::build_root/signoff/$level/parasitics/$::corner.spef $::build_root/signoff/$level/parasitics/*$::corner*.spef]]
}

if {$corner ni {SS FF}} {
  report_item corner 0 "PORT_CORNER is '$corner', not SS or FF"
  finish
}
if {![string is double -strict $outside_target] || $outside_target <= 0} {
  report_item "outside latency" 0 "PORT_LATENCY is '$outside_target', not a time in ps"
  finish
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
# The register files have a typical view only, so it serves at every corner
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries [first_file "$macro view" [list $lib_dir/$macro.lib]]
}
puts "port timing: reading [llength $libraries] libraries at $corner"
foreach library $libraries {
  read_liberty $library
}

# Link the routed hierarchy
set tile_netlist [final_netlist merge_tile]
set top_netlist [final_netlist margaret_mfnr]
puts "port timing: $top_netlist with $tile_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design margaret_mfnr
set tiles [get_cells -quiet u_tile*]
if {[llength $tiles] != 8} {
  report_item tiles 0 "[llength $tiles] tile instances after linking, expected 8"
  finish
}

# Read each level's parasitics
set top_spef [final_spef margaret_mfnr]
set tile_spef [final_spef merge_tile]
puts "port timing: parasitics $top_spef, and $tile_spef at each tile"
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Read the constraints, holding back the port delays
# Every port delay of the SDC is kept aside and set again later against the
# outside clock instead of the block's mean arrival. With the tree not marked
# as built, at_mean_arrival gives the bare clock, so no delay gets a
# reference pin, which OpenSTA could not replace. Uncertainty and derates
# are applied and kept, so that they can be copied and restored.
set port_delays {}
set uncertainties {}
set derates {}
rename ::set_input_delay ::sdc_set_input_delay
rename ::set_output_delay ::sdc_set_output_delay
rename ::set_clock_uncertainty ::sdc_set_clock_uncertainty
rename ::set_timing_derate ::sdc_set_timing_derate
proc ::set_input_delay {args} { lappend ::port_delays [list input $args] }
proc ::set_output_delay {args} { lappend ::port_delays [list output $args] }
proc ::set_clock_uncertainty {args} {
  lappend ::uncertainties $args
  sdc_set_clock_uncertainty {*}$args
}
proc ::set_timing_derate {args} {
  lappend ::derates $args
  sdc_set_timing_derate {*}$args
}
set sdc [first_file "top constraints" constraints/margaret_mfnr.func.sdc]
set ::clock_tree_built 0
read_sdc $sdc
foreach command {set_input_delay set_output_delay set_clock_uncertainty set_timing_derate} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
set_propagated_clock [all_clocks]
puts "port timing: $sdc, [llength $port_delays] port delays held back"

# Make a virtual twin of each clock for the outside registers
set twins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  create_clock -name ${name}_outside -period [format %.3f [get_property $clock period]]
  dict set twins $name ${name}_outside
}
foreach call $uncertainties {
  set names [lmap clock [lindex $call end] {get_name $clock}]
  set_clock_uncertainty {*}[lrange $call 0 end-1] [get_clocks [lmap name $names {dict get $twins $name}]]
}

# Set the port delays again, from the outside clocks
set edges {
  west {ref_* alt*}
  east merged_*
  south coarse_*
  north/APB apb_p*
  north/scan scan_*
}
set edge_of {}
dict for {edge patterns} $edges {
  foreach port [get_ports $patterns] {
    dict set edge_of [get_full_name $port] $edge
  }
}
set budgets {}
set covered {}
foreach entry $port_delays {
  lassign $entry direction call
  set at [lsearch -exact $call -clock]
  if {$at < 0 || "-reference_pin" in $call} {
    report_item "port delays" 0 "unexpected $direction delay in $sdc: $call"
    finish
  }
  set clock [get_name [lindex [get_clocks [lindex $call $at+1]] 0]]
  set call [lreplace $call $at+1 $at+1 [dict get $twins $clock]]
  set side [expr {"-max" in $call ? "max" : "min"}]
  set delay [lindex $call end-1]
  foreach port [lindex $call end] {
    set name [get_full_name $port]
    if {![dict exists $edge_of $name]} {
      report_item "port delays" 0 "$name has a port delay but is on no edge of this check"
      finish
    }
    set edge [dict get $edge_of $name]
    dict set covered $edge $direction $name 1
    dict set budgets $edge $direction $side "$clock $delay"
  }
  set_${direction}_delay {*}$call
}
dict for {edge patterns} $edges {
  foreach direction {input output} {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    set timed [expr {[dict exists $covered $edge $direction] ? [dict size [dict get $covered $edge $direction]] : 0}]
    if {[llength $ports] == 0 || $timed != [llength $ports]} {
      report_item "$edge $direction ports" 0 "$timed of [llength $ports] ports have an outside delay"
      continue
    }
    lassign [dict get $budgets $edge $direction max] clock late
    lassign [dict get $budgets $edge $direction min] clock early
    puts [format "port timing: %-10s %-6s %3d ports on %s, outside delay %s ps, min %s ps" \
      $edge $direction $timed $clock $late $early]
  }
}
if {$failures > 0} {
  finish
}

# Measure the block's own insertion delay
# Read as the flat timing reads it: the late rising arrival at the
# rising-edge registers on clk_pix and at every clock pin of the register
# files, without derates. The derates are put back right after.
unset_timing_derate
set clock [get_clocks clk_pix]
set sinks {}
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -quiet -filter is_memory] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock] && $clock in [get_property $pin clocks]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set sum 0.0
set untimed 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr untimed
    continue
  }
  set sum [expr {$sum + $arrival}]
}
foreach args $derates {
  set_timing_derate {*}$args
}
if {[dict size $sinks] == 0 || $untimed > 0} {
  report_item insertion 0 "$untimed of [dict size $sinks] clock pins on clk_pix without an arrival"
  finish
}
set insertion [expr {$sum / [dict size $sinks]}]
puts [format "port timing: mean insertion %.1f ps at %s over %d clock pins" $insertion $corner [dict size $sinks]]

# Place the outside tree
# The outside tree is balanced to its target at SS. At FF it is taken to
# speed up as the block's own tree does, since both are built of the same
# kit's buffers and wires, so its latency scales by the ratio of the
# block's mean insertion at FF to that at SS. The SS figure comes from the
# SS run. Both outside clocks take the same latency, because the plan gives
# apb_clk no target of its own.
if {$corner eq "SS"} {
  set outside $outside_target
  puts [format "port timing: outside latency %.1f ps at SS" $outside]
} else {
  set slow [expr {[info exists ::env(PORT_SS_INSERTION)] ? $::env(PORT_SS_INSERTION) : ""}]
  if {![string is double -strict $slow] || $slow <= 0} {
    report_item "outside latency" 0 "PORT_SS_INSERTION is '$slow', not the SS run's mean insertion in ps"
    finish
  }
  set outside [expr {$outside_target * $insertion / $slow}]
  puts [format "port timing: outside latency %.1f ps at FF, %.1f ps at SS times %.1f / %.1f ps of the block's own mean insertion" \
    $outside $outside_target $insertion $slow]
}
set_clock_latency $outside [get_clocks [dict values $twins]]

# Time the port paths of every edge
proc worst_path {check direction ports} {
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $key $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set path [[lindex $ends 0] path]
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack unread
  }
  return [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}

set rows {}
dict for {edge patterns} $edges {
  foreach direction {input output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    set row [list $edge $direction]
    foreach {check kind} {max setup min hold} {
      set worst [worst_path $check $direction $ports]
      set name "$corner $edge $direction $kind"
      if {[llength $worst] == 0} {
        report_item $name 0 "no path found"
        lappend row {}
        continue
      }
      lassign $worst slack from to
      if {$slack eq "unread"} {
        report_item $name 0 "slack not read, $from to $to"
        lappend row {}
        continue
      }
      report_item $name [expr {$slack >= 0.0}] [format "%7.1f ps, %s to %s" $slack $from $to]
      lappend row $slack
      if {$slack < 0.0} {
        # Show the failing path in the log
        report_checks [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay $check \
          -format full_clock_expanded -fields {slew cap fanout} -digits 1
      }
    }
    lappend rows $row
  }
}

# Summarize the slacks and the outside latency that they allow
# A later outside edge takes its delay from the input setup and output hold
# slacks and adds it to the other two, exactly, since the outside edges
# carry no derate and share no clock path with the block.
puts ""
puts [format "%-10s %-9s %-6s %9s %9s" edge direction corner "setup ps" "hold ps"]
set later {}
set earlier {}
foreach row $rows {
  lassign $row edge direction setup hold
  puts [format "%-10s %-9s %-6s %9s %9s" $edge $direction $corner \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  if {$setup ne "" && $hold ne ""} {
    lappend later [expr {$direction eq "input" ? $setup : $hold}]
    lappend earlier [expr {$direction eq "input" ? $hold : $setup}]
  }
}
puts ""
if {[llength $later] == [llength $rows]} {
  set lowest [expr {$outside - [tcl::mathfunc::min {*}$earlier]}]
  set highest [expr {$outside + [tcl::mathfunc::min {*}$later]}]
  if {$lowest > $highest} {
    puts "port timing: at $corner no outside latency meets every port path"
  } else {
    puts [format "port timing: at %s every port path is met for an outside latency of %.1f to %.1f ps" \
      $corner $lowest $highest]
  }
}

finish
