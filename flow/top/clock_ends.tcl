# Top clock ends after the power recovery

source [file join [file dirname [info script]] low_power.tcl]

# Latest pixel clock arrival at SS on the stage's own extraction, in ps: the
# plan's 595 less 2 ps, because the flat timing of the hierarchy read release
# 2.2's latest register file pin 0.8 ps later than the layout did. A larger
# leaf buffer loads its parent and delays the other leaves on it, so the bound
# is kept close to the plan's.
set clock_end_latest [expr {$register_latency - 2.0}]
set clock_end_rounds 3
set clock_driver_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

lp_open $lp_level patch

# Return the buffers that drive a register or register file clock pin later
# than the bound, each with the latest arrival that it drives
proc late_drivers {} {
  set drivers [dict create]
  foreach pin [concat [register_clock_pins clk_pix] [clock_pins memory]] {
    set arrival [pin_latency $pin SS]
    if {$arrival <= $::clock_end_latest} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $arrival} {
      dict set drivers $name $arrival
    }
  }
  return $drivers
}

# Give each driver of a late clock end the next larger buffer, round by round
# on the stage's own routed extraction
lp_start_routing
for {set round 1} {$round <= $clock_end_rounds} {incr round} {
  set late [late_drivers]
  log_line $report "clock ends round $round: [dict size $late] buffers drive a pin later than $clock_end_latest ps"
  if {[dict size $late] == 0} {
    break
  }
  set changed {}
  set moved_nets {}
  dict for {name arrival} $late {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]

    # Feed a register file's own clock buffer from the net one level up the tree
    if {[regexp {^clk_.*_macro_buffer$} $name]} {
      set input [$inst findITerm A]
      set net [$input getNet]
      set parent [[[$net getFirstOutput] getInst] findITerm A]
      set parent_net [$parent getNet]
      log_line $report [format "clock ends: %s at %.1f ps, moved from %s to %s" $name $arrival [$net getName] [$parent_net getName]]
      $inst setDoNotTouch 0
      $input disconnect
      $input connect $parent_net
      lappend moved_nets $net $parent_net
      lappend changed $inst
      continue
    }
    set at -1
    if {[regexp {^(BUF[^_]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
      set at [lsearch -exact $clock_driver_sizes $size]
    }
    if {$at < 0 || $at == [llength $clock_driver_sizes] - 1} {
      log_line $report [format "clock ends: %s (%s) at %.1f ps has no larger size, left" $name $master $arrival]
      continue
    }
    set bigger [lindex $clock_driver_sizes [expr {$at + 1}]]_$flavour
    log_line $report [format "clock ends: %s at %.1f ps, %s to %s" $name $arrival $master $bigger]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    # Let legalizing move the larger cell, which the tree left fixed
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
  if {[llength $changed] == 0} {
    break
  }
  lp_route $changed $moved_nets
  set spef [file join $build_root $lp_level clock_ends_round$round.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  lp_report "clock ends round $round"
  global_route -start_incremental
}
global_route -end_incremental

# Stop if a clock end is still late
set late [late_drivers]
if {[dict size $late] > 0} {
  error "clock ends: [dict size $late] buffers still drive a pin later than $clock_end_latest ps"
}

# Mend the input ports' hold at FF against the flat hierarchy's mean arrival
# The port budgets count from the mean clock arrival, which in the flat timing
# of the hierarchy takes in the tiles' own registers and stood 30.8 ps before
# the top's on release 2.2 (285.4 against 316.2 ps at FF), so the inputs' hold
# is timed here from that much earlier. The session alone changes the budgets.
set flat_mean_offset 31.0
set input_hold_margin 3
set_input_delay {*}$pix_outside -min [expr {-$flat_mean_offset}] [get_ports {ref_* alt* coarse_* merged_*} -filter "direction == input"]
set mended_inputs 0
for {set round 1} {$round <= $clock_end_rounds} {incr round} {
  global_route -start_incremental
  hold_registers 1
  set places [note_places]
  lassign [mend_hold $input_hold_margin $hold_mend_cell $hold_mend_setup_reserve] mended kept
  log_line $report "input hold round $round: $mended ends mended with $hold_mend_cell, $kept left"
  keep_in_spine $places
  hold_registers 0
  if {$mended == 0} {
    global_route -end_incremental
    break
  }
  incr mended_inputs $mended
  lassign [lp_changes] resized removed added
  lp_route $added {}
  set spef [file join $build_root $lp_level input_hold_round$round.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  lp_report "input hold round $round"
}
log_line $report "input hold: $mended_inputs delay cells"

lassign [lp_changes] resized removed added
lp_save clock_ends $resized $removed $added
