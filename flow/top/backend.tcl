# Top back-end settings and procedures

# Clock tree
set register_latency 595.0
# Routing and extraction added up to 12 ps to the latest register and 8 ps to
# the tile pins after the tree, and sign-off's own extraction reads a pin up
# to 7 ps later than the layout's, so each branch's latest pin is aimed early
set route_latency_allowance 15.0
# The flat timing reads a tile's latest register up to 12 ps after its view's
# first entry, at the tile pin's real slew
set tile_view_allowance 12.0
set default_tile_latency 350.0
# Scale the tile's latency to the fast corner as the tile's own tree scales (121 ps at FF for 228 ps at SS).
set tile_latency_fast_ratio 0.53
set trunk_buffer BUFx16f_ASAP7_75t_R
set tile_pin_buffer BUFx12f_ASAP7_75t_R
set memory_buffer BUFx12f_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_max_skew 60
set tree_max_slew 60
# Keep each leaf within 40 um. Left free, leaves along the spine spanned up
# to 236 um, and their far registers saw clock edges of up to 123 ps at TT.
set tree_cluster_diameter 40
set min_clock_layer M5

# Timing repair
set hold_margin 10
set hold_buffer_percent 20

# Routing
# Keep some room on M6 and M7 as well. Left whole, they take the spine's wires
# on the first 10 um over the tiles, where detailed routing then leaves 2,400 faults.
# With the tiles' edge bands open on M5, a tenth is enough.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
set route_hold_margin 5
set eco_setup_margin 15
# The sign-off run read one scan path's hold at FF 4.6 ps worse than this
# stage's own extraction (-1.6 ps against +3.0 ps), so keep 8 ps in hand.
set eco_hold_margin 8
# A delay cell ahead of an end that the routed extraction reads under the
# margin: the smallest one gives 15 to 20 ps at FF, and an end keeps at least
# the reserve of setup slack at SS after it
set hold_mend_cell HB1xp67_ASAP7_75t_R
set hold_mend_setup_reserve 60
# Rounds of the ECO stage, the first on the stage's input and each later one
# on its own routed extraction
set eco_rounds 2
# The outside registers of the ports are clocked by the ISP's tree, balanced
# to 595 ps at SS. At FF it is taken to speed up as the block's own tree does:
# 595 ps times 308.8 / 550.1 ps, the block's mean insertion at FF and SS in
# run F's flat timing. Against it the output hold of three ports missed by
# up to 20.7 ps at FF (runs/r14_port_paths.rst).
set outside_latency_ff 334.0
# Output ports that hold the margin at FF against that tree, with a delay
# cell at a time ahead of the port's buffer, for at most this many rounds
set port_hold_margin 8
set port_hold_rounds 4

# Times below are in ps. A late arrival carries the 5% derate of the constraints, so
# nominal figures divide it out.
set late_derate 1.05
set early_derate 0.95

proc log_line {report line} {
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

# Return the clock latency inside the tile that a view gives, 0 for an ideal view
# Take the table's first entry, at the sharpest clock edge, which the tile pins come near.
proc view_latency {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {[regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)} $text -> latency]} {
    return $latency
  }
  return 0.0
}

# Return the tile's slow and fast views and its latency at each corner
# A routed view gives the latency of its own tree. An ideal one gives none, so the
# budget stands in for it, and the paths at the tile pins are then timed without it.
proc tile_views {} {
  set tile_dir [file join $::build_root $::tile_level]
  set slow [file join $tile_dir $::tile_level\_SS.lib]
  set fast [file join $tile_dir $::tile_level\_FF.lib]
  set latency [view_latency $slow]
  if {$latency > 0.0} {
    return [list $slow $fast $latency [view_latency $fast] routed]
  }
  puts "tile view ideal: the tile pins are aimed at the budget of $::default_tile_latency ps inside the tile"
  return [list $slow $fast $::default_tile_latency [expr {$::default_tile_latency * $::tile_latency_fast_ratio}] ideal]
}

# Open a saved stage with the slow and fast libraries as two corners
# The register files have a typical view only, which serves both.
proc open_corners {stage sdc} {
  set flavours [netlist_flavours [file join $::build_root $::level synth.v]]
  lassign [tile_views] slow_view fast_view ::tile_latency_ss ::tile_latency_ff ::tile_view_kind
  puts [format "tile view %s: latency %.1f ps at SS, %.1f ps at FF" $::tile_view_kind $::tile_latency_ss $::tile_latency_ff]
  define_corners SS FF
  foreach corner {SS FF} view [list $slow_view $fast_view] {
    foreach lib [cell_libs $flavours $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $::lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $view
  }
  read_db [stage_file $::level $stage odb]
  read_sdc $sdc
  set_parasitics
  # Give M8 and M9 resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use_cells
}

# Return a pin's clock arrival without derate, at SS from the late and at FF from the early time
proc pin_latency {pin corner} {
  if {$corner eq "SS"} {
    return [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return [expr {[get_property $pin arrival_min_rise] / $::early_derate}]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc clock_pins {kind} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    switch $kind {
      tile { set match [expr {[$master getName] eq $::tile_level}] }
      memory { set match [string match fakeregfile* [$master getName]] }
    }
    if {!$match} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk_pix wclk rclk}} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Print the insertion delay at the top's registers, the tile pins and the memory
# pins, and the flat spread of all three with the tile's own latency added to its pins
proc report_insertion {report} {
  set registers [register_clock_pins clk_pix]
  set tiles [clock_pins tile]
  set memories [clock_pins memory]
  foreach corner {SS FF} inside [list $::tile_latency_ss $::tile_latency_ff] {
    set register_times [lmap pin $registers {pin_latency $pin $corner}]
    set tile_times [lmap pin $tiles {pin_latency $pin $corner}]
    set memory_times [lmap pin $memories {pin_latency $pin $corner}]
    foreach name {registers tiles memories} times [list $register_times $tile_times $memory_times] {
      lassign [spread $times] low mean high
      log_line $report [format "insertion %s %-9s min %6.1f mean %6.1f max %6.1f ps (%d pins)" \
        $corner $name $low $mean $high [llength $times]]
    }
    set flat [concat $register_times $memory_times [lmap time $tile_times {expr {$time + $inside}}]]
    lassign [spread $flat] low mean high
    log_line $report [format "insertion %s flat      skew %.1f ps with %.1f ps inside each tile" \
      $corner [expr {$high - $low}] $inside]
    lassign [spread [lmap pin [register_clock_pins apb_clk] {pin_latency $pin $corner}]] low mean high
    log_line $report [format "insertion %s apb_clk   min %6.1f mean %6.1f max %6.1f ps" $corner $low $mean $high]
  }
  foreach corner {SS FF} {
    with_output_to_variable skew { report_clock_skew -scenes $corner }
    log_line $report "skew $corner:\n$skew"
  }
}

# Print worst slack and total negative slack at each corner, and add the worst paths to a report
proc report_corners {title report} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    log_line $report [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded >> $report
  }
  report_electrical $title $report
}

# Count the pins over Liberty's slew and load limits at each corner, as
# sign-off reads them, and add the pins to a report
# Sign-off also judges the nets that the constraints hold constant.
proc report_electrical {title report} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  foreach corner {SS FF} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $corner }
    set channel [open $report a]
    puts $channel $text
    close $channel
    log_line $report [format "%s %s: %d pins over the slew or load limit" $title $corner [regexp -all {VIOLATED} $text]]
  }
  set_case_analysis 0 $held
}

proc count_violations {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set channel [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Placement after the tree
# Repair after the tree moved registers and dropped new buffers over the
# tiles, and legalizing then put 455 cells, 25 of them spine registers, in the
# rows north and south of the tile array, 100 um from their nets: their wires
# broke the slew limit and the leaves that reached them the clock slew limit.
# Registers therefore stand still after the tree, and a cell that repair adds
# or moves over the tile array goes back into the spine, which is half full.

# Legalizing after repair may move a cell far along the spine but hardly across
# it: left free, it put 161 cells of the crowded return hops in the rows north
# and south of the tile array.
set legal_displacement {80 4}

# Return the tile array's west and east edges and the spine's south and north
# edges in database units
proc spine_band {} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_level} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set ys [lsort -integer -unique $ys]
  if {[llength $ys] != 4} {
    error "spine band: expected two rows of tiles, found tile edges at $ys"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [lindex $ys 1] [lindex $ys 2]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Set the placement status of every register that is only placed, or back
proc hold_registers {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$hold && $status eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held_registers $inst
      incr count
    }
  }
  if {!$hold} {
    foreach inst $::held_registers {
      $inst setPlacementStatus PLACED
      incr count
    }
    set ::held_registers {}
  }
  return $count
}
set ::held_registers {}

# Return each cell's place
proc note_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Move each cell that is new or moved since the note, and stands over the tile
# array outside the spine, into the spine at the same x
proc keep_in_spine {places} {
  lassign [spine_band] west east south north
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $places $name] && [dict get $places $name] eq [list $x $y]} {
      continue
    }
    set middle_x [expr {$x + [$master getWidth] / 2}]
    if {$middle_x < $west || $middle_x > $east || ($y >= $south && $y + [$master getHeight] <= $north)} {
      continue
    }
    set y [expr {min(max($y, $south), $north - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "keep in spine: $moved cells moved into the spine"
  return $moved
}

# Put a delay cell ahead of each register input whose hold slack at either
# corner is under the margin, where its setup slack can pay for the cell
# Hold repair leaves a few such ends in a round, and routing takes a few ps
# from others; a routed extraction then reads them first.
proc mend_hold {margin cell setup_reserve} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set mended {}
  set skipped {}
  foreach corner {FF SS} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {$name in $mended || $name in $skipped} {
        continue
      }
      set inst_name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![is_register $inst]} {
        lappend skipped $name
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_reserve} {
        puts [format "mend hold: %s left, setup slack %.1f ps under %.1f" $name $setup $setup_reserve]
        lappend skipped $name
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_mend -net_name hold_mend_net
      puts [format "mend hold: %s at %s, hold slack %.1f ps" $name $corner [sta::time_sta_ui [$path_end slack]]]
      lappend mended $name
    }
  }
  return [list [llength $mended] [llength $skipped]]
}


# Time the outputs' hold from outside registers clocked at the ISP's tree
# latency instead of the block's mean arrival. Only the minimum delays are
# set again, so setup keeps the constraints' own budgets.
proc hold_outputs_from_outside {latency} {
  set ports {}
  foreach port [get_ports -quiet {ref_* alt* merged_* coarse_* apb_p*} -filter "direction == output"] {
    lappend ports $port
  }
  foreach clock {clk_pix apb_clk} {
    create_clock -name ${clock}_outside -period [get_property [get_clocks $clock] period]
    set_clock_latency $latency [get_clocks ${clock}_outside]
    set_clock_uncertainty -hold 8 [get_clocks ${clock}_outside]
  }
  set apb [get_ports -quiet apb_p* -filter "direction == output"]
  foreach port $ports {
    set clock [expr {[lsearch -exact $apb $port] >= 0 ? "apb_clk_outside" : "clk_pix_outside"}]
    unset_output_delay -min $port
    set_output_delay -min 0 -clock [get_clocks $clock] $port
  }
  return $ports
}

# Put a delay cell ahead of the buffer that drives each output port whose
# hold slack at FF is under the margin
proc mend_output_hold {ports margin cell setup_reserve} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set mended 0
  foreach path_end [find_timing_paths -path_delay min -scenes FF -to $ports -slack_max $margin \
      -group_path_count [llength $ports] -endpoint_path_count 1] {
    set port [get_full_name [$path_end pin]]
    set net [[$block findBTerm $port] getNet]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $driver] != 1 || ![string match BUF* [[[lindex $driver 0] getMaster] getName]]} {
      puts "mend output hold: $port has no buffer at its pin, left"
      continue
    }
    set buffer [lindex $driver 0]
    set input [get_pins [$buffer getName]/A]
    if {[get_property $input slack_max] < $setup_reserve} {
      puts [format "mend output hold: %s left, setup slack %.1f ps" $port [get_property $input slack_max]]
      continue
    }
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list $input] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_hold -net_name port_hold_net
    puts [format "mend output hold: %s, hold slack %.1f ps at FF" $port [sta::time_sta_ui [$path_end slack]]]
    incr mended
  }
  return $mended
}
