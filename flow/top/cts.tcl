# Top clock tree

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

open_corners placed $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [file join $build_root $level cts_timing.rpt]
file delete $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Drop the placement regions
# They held each unit in place during global placement, but the legalizer keeps
# cells of no group out of every region, and the regions cover the bands and the
# spine, so each new clock or repair buffer would be pushed to the strips outside.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer each input that reaches logic ahead of its register
# Sign-off wants a buffer between a switching port and its logic. Keep the
# buffers from repair, which would otherwise take them out again, and give a
# port whose loads lie far apart a strong one, since repair leaves its net
# alone: a BUFx2 on test_mode drove 370 um of wire at 322 ps.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_pix apb_clk} || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DFF|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [$bterm getName]
    set box [$net getTermBBox]
    set cell [expr {[$box dx] + [$box dy] > $long_net_span * $dbu ? $long_net_driver : "BUFx2_ASAP7_75t_R"}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
      -buffer_name [string map {[ _ ] _} $name]_port_buffer -net_name [string map {[ _ ] _} $name]_port]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers inputs buffered"

# Buffer every output port, since some are driven by logic that also has loads inside
set before [llength [$block getInsts]]
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
puts "port buffers: [expr {[llength [$block getInsts]] - $before}] outputs buffered"

# Estimate clock wires on M5
# The platform's clock value has 51 ohm/um against M5's 19.
set_wire_rc -clock -layer M5

# Aim each branch's latest pin early by what routing adds, and the tile pins
# also by the tile's own latest register
set register_target [expr {$register_latency - $route_latency_allowance}]
set tile_target [expr {$register_latency - $tile_latency_ss - $tile_view_allowance - $route_latency_allowance}]
log_line $report [format "tree targets: latest register %.1f ps, tile pins %.1f ps at SS" $register_target $tile_target]

# Find the trunk's places from the tiles
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

proc pin_um {inst_name pin_name} {
  set box [[[$::block findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_level} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set tile_boxes [lmap name $tiles {box_um [[$block findInst $name] getBBox]}]
set spine_middle [expr {([lindex $tile_boxes 4 3] + [lindex $tile_boxes 0 1]) / 2}]
set centre_x [expr {([lindex $tile_boxes 1 2] + [lindex $tile_boxes 2 0]) / 2}]
set west_end [expr {[lindex $tile_boxes 0 0] - $row_halo_x}]
set east_end [expr {[lindex $tile_boxes 3 2] + $row_halo_x}]
set clock_x [lindex [box_um [[$block findBTerm $clock_port] getBBox]] 0]
set north_row [expr {([lindex $tile_boxes 0 3] + [lindex [box_um [$block getCoreArea]] 3]) / 2}]
set column_x [lmap name [lrange $tiles 0 3] {lindex [pin_um $name $clock_port] 0}]

# Take the tiles and the memories off the pixel clock
# The tiles hang on the trunk's own branches and the memories go on the register
# tree once it is built. On one net with the registers, the tree builder would
# put both kinds of macro on a tree of their own.
set clock_net [$block findNet $clock_port]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match fakeregfile* [$master getName]]} {
    lappend memory_pins $iterm
    $iterm disconnect
  } elseif {[$master getName] eq $tile_level} {
    $iterm disconnect
  }
}

# Split the registers at the centre channel between the spine's two ends
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

set west_net [clock_net clk_west]
set east_net [clock_net clk_east]
foreach iterm [$clock_net getITerms] {
  set x [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
  $iterm disconnect
  $iterm connect [expr {$x < $centre_x ? $west_net : $east_net}]
}
log_line $report [format "registers and gates: %d west, %d east of x = %.3f um; %d memory pins held back" \
  [llength [$west_net getITerms]] [llength [$east_net getITerms]] $centre_x [llength $memory_pins]]

# Copy a clock gate whose registers lie on both sides, so that each side has its own
# The settings' load gate in the east band also clocks the frame count at the spine's
# west end, and one tree for both spans the die and skews by 200 ps.
foreach net [list $west_net $east_net] other [list $east_net $west_net] {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set far {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      set x [expr {double([lindex [[$sink getInst] getLocation] 0]) / $dbu}]
      if {[$sink isInputSignal] && ($x < $centre_x) != ($net eq $west_net)} {
        lappend far $sink
      }
    }
    if {$far eq {}} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[string range [$other getName] 4 end]]
    $copy setLocation {*}[[[lindex $far 0] getInst] getLocation]
    $copy setPlacementStatus PLACED
    foreach pin [$gate getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$pin getNet]
      }
    }
    [$copy findITerm CLK] connect $other
    set copy_net [clock_net [[[$gate findITerm GCLK] getNet] getName]_copy]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $far {
      $sink disconnect
      $sink connect $copy_net
    }
    log_line $report "clock gate [$gate getName] copied for [llength $far] registers across the centre"
  }
}

# Build the trunk by hand
# Down the centre channel to the middle of the spine, then a balanced tree to the
# eight tile pins and a branch to each end of the spine for the registers.
# Each buffer takes its output net's name with a suffix, because a netlist
# cannot give an instance and a net one name.
set trunk_cells {}
proc trunk_buffer {name master input output x y} {
  set name ${name}_buffer
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $inst
}

set trunk [clock_net clk_trunk]
set spine [clock_net clk_spine]
trunk_buffer clk_root $trunk_buffer $clock_net $trunk $clock_x $north_row
trunk_buffer clk_centre $trunk_buffer $trunk $spine $centre_x $spine_middle

foreach half {west east} first {0 2} {
  set half_net [clock_net clk_tiles_$half]
  set half_x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
  trunk_buffer clk_tiles_$half $trunk_buffer $spine $half_net $half_x $spine_middle
  foreach column [list $first [expr {$first + 1}]] {
    set column_net [clock_net clk_column$column]
    set x [lindex $column_x $column]
    trunk_buffer clk_column$column $trunk_buffer $half_net $column_net $x $spine_middle
    foreach index [list $column [expr {$column + 4}]] {
      set tile [lindex $tiles $index]
      set pin_net [clock_net clk_$tile]
      lassign [pin_um $tile $clock_port] pin_x pin_y
      set y [expr {($pin_y + $spine_middle) / 2}]
      trunk_buffer clk_$tile $tile_pin_buffer $column_net $pin_net $pin_x $y
      [[$block findInst $tile] findITerm $clock_port] connect $pin_net
    }
  }
}

foreach side {west east} end [list $west_end $east_end] {
  set side_net [clock_net clk_${side}_branch]
  trunk_buffer clk_${side}_branch $trunk_buffer $spine $side_net [expr {($centre_x + $end) / 2}] $spine_middle
  trunk_buffer clk_${side}_end $trunk_buffer $side_net [$block findNet clk_$side] $end $spine_middle
}

# Legalize the trunk before the tree builder looks for room
detailed_placement

# Find the nets behind clock gates, which the tree builder leaves alone unless named
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}

set roots {clk_west clk_east apb_clk}
set gated {}
foreach name $roots {
  lappend gated {*}[gated_nets [$block findNet $name]]
}
log_line $report "tree nets: [llength $roots] roots, [llength $gated] behind gates"

# Build the trees behind the gates first, then those of the two ends and the register clock
# Built in one call, the gated branches come out 100 to 200 ps later than the rest.
# Built after them, a root's tree counts their latency and balances against it.
# Bound the skew, because the builder would otherwise spend it on data paths.
foreach nets [list $gated $roots] {
  clock_tree_synthesis -clk_nets $nets -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew -max_slew $tree_max_slew -no_inverters \
    -sink_clustering_enable -sink_clustering_max_diameter $tree_cluster_diameter
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the leaves of the register tree that no gate stops
proc ungated {net} {
  while {[$net getName] ni {clk_west clk_east}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach pin [register_clock_pins clk_pix] {
  set leaf [$block findNet [get_full_name [get_property $pin net]]]
  if {[dict exists $leaves [$leaf getName]] || ![ungated $leaf]} {
    continue
  }
  dict set leaves [$leaf getName] [[[$leaf getFirstOutput] getInst] getLocation]
}

# Give each memory a buffer of its own beside its clock pins
# It is fed by the net that feeds the nearest leaf, so that the two 25 fF pins
# arrive with that leaf's registers.
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {memory pins} $memories {
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set best ""
  set best_distance 0
  dict for {name location} $leaves {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set feed [[[[[$block findNet $best] getFirstOutput] getInst] findITerm A] getNet]
  set memory_net [clock_net clk_[string map {. _} $memory]]
  trunk_buffer clk_[string map {. _} $memory] $memory_buffer $feed $memory_net \
    [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]
  foreach iterm $pins {
    $iterm connect $memory_net
  }
  puts [format "%s on a buffer fed by %s, beside the leaf %s %.1f um away" $memory [$feed getName] $best \
    [expr {double($best_distance) / $dbu}]]
}
detailed_placement
estimate_parasitics -placement

# Take an inserted buffer out again, its driver back on the net that it fed
# The driver is a port where the buffer sits at the root of a tree.
proc undo_buffer {name} {
  set buffer [$::block findInst $name]
  set inner [[$buffer findITerm A] getNet]
  set driver [$inner getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$inner getBTerms] 0]
  }
  set outer [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  $driver disconnect
  $driver connect $outer
  odb::dbNet_destroy $inner
}

proc branch_latest {pins} {
  return [lindex [spread [lmap pin $pins {pin_latency $pin SS}]] 2]
}

# Pad a branch with delay buffers after the driver of its net, one at a time,
# while its latest pin stays within the target
proc pad_branch {net_name pins target cell} {
  set net [$::block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set count 0
  while {$count < 40} {
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -net $net_name -location $location \
      -buffer_name ${net_name}_delay -net_name ${net_name}_delayed]]
    estimate_parasitics -placement
    if {[branch_latest $pins] > $target} {
      undo_buffer $buffer
      estimate_parasitics -placement
      break
    }
    incr count
  }
  puts [format "%s: %d delay buffers, latest pin %.1f ps against %.1f ps" $net_name $count [branch_latest $pins] $target]
}

set west_pins {}
set east_pins {}
foreach pin [concat [register_clock_pins clk_pix] [clock_pins memory]] {
  set x [expr {double([lindex [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] 0]) / $dbu}]
  if {$x < $centre_x} {
    lappend west_pins $pin
  } else {
    lappend east_pins $pin
  }
}
pad_branch clk_spine [clock_pins tile] $tile_target $trunk_buffer
pad_branch clk_west $west_pins $register_target $delay_buffer
pad_branch clk_east $east_pins $register_target $delay_buffer

# Pad the register clock's tree to the pixel registers' latency as well
# In scan shift both ports carry the scan clock, and the chains pass from one tree
# to the other, which held 380 ps apart.
pad_branch apb_clk [register_clock_pins apb_clk] $register_target $delay_buffer

# Give each port's net the port's name again
# A buffer put on a port's net may leave the port on a new net, and a
# netlist written from the layout then joins the port to nothing.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename "[$bterm getName]_inner"
  }
  $net rename [$bterm getName]
  puts "port net: [$bterm getName] renamed"
}

# Keep the hand-built trunk and its padding as they are
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $trunk_cells || [string match *_delay* $name]} {
    set_dont_touch [get_cells $name]
  }
}
foreach net [$block getNets] {
  if {[string match clk_* [$net getName]] && [$net getName] ni {clk_west clk_east}} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Keep repair off the spare flip-flops of release 2.0 now that the tree is
# built; the tree builder stops on a dont_touch sink, so they had none before
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
if {$spare_flops > 0} {
  puts "spare flip-flops: $spare_flops set dont_touch after the tree"
}

# Hold the clock cells where they stand through repair and legalizing
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk(buf)?_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Registers stand still after the tree, and new or moved cells over the tiles
# go into the spine
hold_registers 1
set places [note_places]

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db [stage_file $level tree odb]
report_insertion $report
report_corners "tree" $report

# Repair slew and load on the nets that the tree and the gate copy changed
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair the scan enable and test mode nets too, which switch in test. The
# constraints hold both constant, and repair passes a constant net by.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $scan_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_placing_again
estimate_parasitics -placement

# Repair hold at both corners with the kit's hold buffers freed
# Every input port needs about 70 ps of hold, which the 5% derates take from a
# 595 ps tree. scan_en stays held, since the SI checks are timed anyway, and with
# it free the repair chases setup through the scan enable tree at the pixel period.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_placing_again
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Win back the setup slack that hold cells took, and repair the load of the hold cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_placing_again
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Legalize
keep_in_spine $places
detailed_placement -max_displacement $legal_displacement
hold_registers 0
check_placement -verbose
estimate_parasitics -placement

# Report insertion, skew and slack
report_insertion $report
report_corners "cts" $report
report_design_area

save_stage $level cts
