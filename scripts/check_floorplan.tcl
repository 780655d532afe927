# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set settings_file [file join $repo_dir flow [dict get {merge_tile tile margaret_mfnr top margaret_mfnr_spare top margaret_mfnr_reset_mend top margaret_mfnr_coarse_resync top} $level] settings.tcl]
set failures 0

proc report {name passed detail} {
  puts [format "%-34s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "$::failures failed"
  exit [expr {$::failures > 0}]
}

proc require_file {path} {
  if {![file readable $path]} {
    report "file $path" 0 "missing"
    finish
  }
}

# Read the settings and the layout
require_file $settings_file
require_file $def_file
source $settings_file
# the top's settings name their own level; the check's level stands
set level $::env(CHECK_LEVEL)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
foreach lef $macro_lefs {
  require_file $lef
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Stop on a layout with a section missing
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    incr placed_pins
  }
}
set sections [list components [llength [$block getInsts]] pins $placed_pins \
  rows [llength [$block getRows]] nets [llength [$block getNets]]]
foreach {section count} $sections {
  if {$count == 0} {
    report "section $section" 0 "empty or missing in $def_file"
    finish
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Expand port patterns into names, bus bits in ascending order
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_edge {bterm} {
  lassign [pin_box $bterm] x1 y1 x2 y2
  set die $::die
  if {$y1 <= [$die yMin]} {
    return south
  } elseif {$y2 >= [$die yMax]} {
    return north
  } elseif {$x1 <= [$die xMin]} {
    return west
  } elseif {$x2 >= [$die xMax]} {
    return east
  }
  return inside
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc is_signal {bterm} {
  return [expr {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0}]
}

# Check the routing layers and the layers of the signal pins
report "routing layers" [expr {$max_routing_layer eq $expected_max_layer}] \
  "flow sets $min_routing_layer-$max_routing_layer, target top layer $expected_max_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[is_signal $bterm] && [llength [$bterm getBPins]] > 0 \
      && [layer_number [pin_layer $bterm]] > [layer_number $expected_max_layer]} {
    lappend high_pins [$bterm getName]
  }
}
report "signal pin layers" [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins above $expected_max_layer [lrange $high_pins 0 4]"

# Check every signal pin for a placed shape on its edge
proc check_pin_sides {sides} {
  set misplaced {}
  set count 0
  foreach {side patterns} $sides {
    foreach name [expand_ports $patterns] {
      incr count
      set bterm [$::block findBTerm $name]
      if {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $side} {
        lappend misplaced $name
      }
    }
  }
  set unplaced 0
  foreach bterm [$::block getBTerms] {
    if {[is_signal $bterm] && [llength [$bterm getBPins]] == 0} {
      incr unplaced
    }
  }
  report "pin sides" [expr {[llength $misplaced] == 0 && $unplaced == 0}] \
    "$count pins, [llength $misplaced] off their edge [lrange $misplaced 0 4], $unplaced unplaced"
}

# Follow a chain back from its output through buffers, inverters and scan
# flops. A hardened block is passed from a scan output to the same bit of its
# scan input.
# The port that drives a net through buffers and inverters, or {}
proc port_behind {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# The chain's input of a gate that holds a block's scan input low outside
# shift: an AND2 with one input from the scan enable or test mode port
proc scan_gate_input {inst} {
  set a [[$inst findITerm A] getNet]
  set b [[$inst findITerm B] getNet]
  if {[port_behind $a] in {scan_en test_mode}} {
    return $b
  }
  if {[port_behind $b] in {scan_en test_mode}} {
    return $a
  }
  return NULL
}

proc trace_chain {out_name in_name first_stage_pattern} {
  set net [[$::block findBTerm $out_name] getNet]
  set flops 0
  set segments 0
  set last {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      return [list 0 "$out_name: open after $flops flops"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $in_name} {
        return [list 1 "$flops flops, $segments block segments" $last]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return [list 0 "$out_name: [$net getName] has no driver after $flops flops"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$driver getMTerm] getName]
    if {$last eq {} && [$master isCore]} {
      set last $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master_name] && $pin eq "QN"} {
      if {$flops == 0 && [string match $first_stage_pattern [$inst getName]]} {
        return [list 0 "$out_name ends on synchronizer stage [$inst getName]"]
      }
      lappend ::chained [$inst getName]
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master_name] && [string match *lockup* [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^AND2} $master_name] && [set through [scan_gate_input $inst]] ne "NULL"} {
      set net $through
    } elseif {[$master isBlock] && [regexp {^(.*)\[([0-9]+)\]$} $pin -> bus bit] && [string match *out* $bus]} {
      incr segments
      set net [[$inst findITerm "[string map {out in} $bus]\[$bit\]"] getNet]
    } else {
      return [list 0 "$out_name passes through [$inst getName] ($master_name)"]
    }
  }
  return [list 0 "$out_name: no end found"]
}

# Spare flip-flops of the level's list of spare cells (CHECK_SPARES), which
# stay off the chains while their D is on a tie cell. A spare whose D is
# taken by a fix counts as any scan flop: on exactly one chain, its SE on the
# enable tree.
proc idle_spare {inst} {
  if {![dict exists $::spare_names [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  return [string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

proc check_scan {count in_port out_port first_stage_pattern exclude enable_port max_fanout} {
  set ::spare_names [dict create]
  if {[info exists ::env(CHECK_SPARES)]} {
    require_file $::env(CHECK_SPARES)
    set channel [open $::env(CHECK_SPARES)]
    foreach line [split [read $channel] "\n"] {
      if {[lindex $line 0] eq "cell"} {
        dict set ::spare_names [lindex $line 1] 1
      }
    }
    close $channel
    if {[dict size $::spare_names] == 0} {
      report "spare list" 0 "no spare cell in $::env(CHECK_SPARES)"
    }
  }
  set ::chained {}
  for {set index 0} {$index < $count} {incr index} {
    set out_name "$out_port\[$index\]"
    set in_name "$in_port\[$index\]"
    if {[$::block findBTerm $out_name] eq "NULL" || [$::block findBTerm $in_name] eq "NULL"} {
      report "scan chain $index" 0 "no port $in_name or $out_name"
      continue
    }
    lassign [trace_chain $out_name $in_name $first_stage_pattern] passed detail
    report "scan chain $index" $passed $detail
  }

  # Every flop but the excluded synchronizers is a scan flop on exactly one chain
  set scan_flops 0
  set idle_spares 0
  set plain {}
  set seen [dict create]
  foreach name $::chained {
    dict incr seen $name
  }
  set repeated [llength [dict filter $seen value {[2-9]*}]]
  set unchained {}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [idle_spare $inst]} {
      incr idle_spares
    } elseif {[string match SDFH* $master_name]} {
      incr scan_flops
      if {![dict exists $seen [$inst getName]]} {
        lappend unchained [$inst getName]
      }
    } elseif {[string match DFF* $master_name]} {
      set allowed 0
      foreach pattern $exclude {
        if {[string match $pattern [$inst getName]]} {
          set allowed 1
        }
      }
      if {!$allowed} {
        lappend plain [$inst getName]
      }
    }
  }
  report "scan flops" [expr {[llength $plain] == 0}] \
    "$scan_flops scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 2]"
  report "scan chains complete" [expr {[llength $unchained] == 0 && $repeated == 0 && $scan_flops > 0}] \
    "[llength $unchained] scan flops on no chain, $repeated on two, $idle_spares unused spare flip-flops off the chains"

  # The enable reaches every scan flop through a tree of buffers and inverter pairs
  set widest 0
  set reached 0
  set inverted 0
  set queue [list [list [[$::block findBTerm $enable_port] getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
          lappend queue [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[string match INV* $master_name]} {
          lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master_name] && ![idle_spare $inst]} {
          if {$parity} {
            incr inverted
          } else {
            incr reached
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  report "scan enable tree" [expr {$reached == $scan_flops && $inverted == 0 && $widest <= $max_fanout}] \
    "reaches $reached of $scan_flops scan flops ($inverted inverted), widest net drives $widest (limit $max_fanout)"
}

proc check_taps {limit} {
  set rows [dict create]
  set taps 0
  foreach inst [$::block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      incr taps
      lassign [$inst getLocation] x y
      dict lappend rows $y $x
    }
  }
  set widest 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $rows [$box yMin]]} {
      foreach x [dict get $rows [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          lappend xs $x
        }
      }
    }
    set previous [$box xMin]
    foreach x [concat [lsort -integer $xs] [$box xMax]] {
      set widest [expr {max($widest, [um [expr {$x - $previous}]] / 2.0)}]
      set previous $x
    }
  }
  report "taps" [expr {$taps > 0 && $widest <= $limit}] \
    [format "%d taps, farthest row point %.1f um from a tap (limit %.0f)" $taps $widest $limit]
}

proc check_supply_pins {layer} {
  foreach net {VDD VSS} {
    set bterm [$::block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    report "supply pins $net" [expr {[lsearch -exact $layers $layer] >= 0}] \
      "[llength $layers] shapes on [lsort -unique $layers], expected $layer"
  }
}

# Tile
if {$level eq "merge_tile"} {
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set aspect [expr {$core_height / $core_width}]
  report "aspect ratio" [expr {$aspect_ratio == 1.4 && abs($aspect / 1.4 - 1.0) <= 0.02}] \
    [format "core %.2f x %.2f um, height over width %.3f, target 1.4" $core_width $core_height $aspect]

  set cell_area [block_cell_area $block]
  set utilization [expr {$cell_area / ($core_width * $core_height)}]
  report "utilization" [expr {$target_utilization == 0.58 && $utilization >= 0.52 && $utilization <= 0.64}] \
    [format "%.1f%% of the core, band 52%% to 64%% around the 58%% start" [expr {100 * $utilization}]]

  check_pin_sides [list south [concat $clock_port $west_pins $east_pins]]

  # Clock at the middle of the spine edge, inputs west of it, outputs east
  lassign [pin_box [$block findBTerm $clock_port]] x1 y1 x2 y2
  set clock_x [expr {($x1 + $x2) / 2}]
  set offset [um [expr {$clock_x - ([$die xMin] + [$die xMax]) / 2}]]
  set edge [pin_edge [$block findBTerm $clock_port]]
  report "clock pin" [expr {abs($offset) <= 1.0 && $edge eq "south"}] \
    [format "on the %s edge, %.3f um from its middle, expected south" $edge $offset]
  set disorder {}
  foreach {side names} [list west [expand_ports $west_pins] east [expand_ports $east_pins]] {
    set previous [expr {$side eq "west" ? [$die xMin] : $clock_x}]
    foreach name $names {
      lassign [pin_box [$block findBTerm $name]] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      if {$x <= $previous || ($side eq "west" && $x >= $clock_x)} {
        lappend disorder $name
      }
      set previous $x
    }
  }
  report "pin order" [expr {[llength $disorder] == 0}] \
    "[llength $disorder] pins out of the west and east order [lrange $disorder 0 4]"

  check_supply_pins $supply_pin_layer
  check_taps 30
  check_scan $scan_chain_count $scan_in_port $scan_out_port $sync_first_stage $scan_exclude \
    $scan_enable_port $scan_max_fanout
}

# Top, and release 2.0's top with its islands
if {$level in {margaret_mfnr margaret_mfnr_spare margaret_mfnr_reset_mend margaret_mfnr_coarse_resync}} {
  set aspect [expr {$die_width / $die_height}]
  report "aspect ratio" [expr {$aspect_ratio == 2.0 && abs($aspect / 2.0 - 1.0) <= 0.02}] \
    [format "die %.2f x %.2f um, width over height %.3f, target 2" $die_width $die_height $aspect]

  proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Return whether a placement blockage covers a box
  # Logic cells that overlap a box; taps, end caps and fill may stand in a halo
  proc cells_within {x1 y1 x2 y2} {
    set found {}
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      lassign [box_list [$inst getBBox]] cx1 cy1 cx2 cy2
      if {$cx2 > $x1 && $cx1 < $x2 && $cy2 > $y1 && $cy1 < $y2} {
        lappend found [$inst getName]
      }
    }
    return $found
  }

  proc blocked {x1 y1 x2 y2} {
    set slack [expr {round(0.01 * $::dbu)}]
    foreach blockage [$::block getBlockages] {
      lassign [box_list [$blockage getBBox]] bx1 by1 bx2 by2
      if {$bx1 <= $x1 + $slack && $by1 <= $y1 + $slack && $bx2 >= $x2 - $slack && $by2 >= $y2 - $slack} {
        return 1
      }
    }
    return 0
  }

  # Tile array
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set north {}
  set south {}
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_level} {
      continue
    }
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    if {$y1 > $middle} {
      lappend north [list $x1 $inst]
      set expected R0
    } else {
      lappend south [list $x1 $inst]
      set expected MX
    }
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  report "tile array" [expr {[llength $north] == 4 && [llength $south] == 4 && [llength $wrong] == 0}] \
    "[llength $north] north (R0), [llength $south] south (MX), wrong orientation: $wrong"

  set narrow {}
  set open {}
  foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      lassign [box_list [[lindex $row $index-1 1] getBBox]] ax1 ay1 ax2 ay2
      lassign [box_list [[lindex $row $index 1] getBBox]] bx1 by1 bx2 by2
      if {[um [expr {$bx1 - $ax2}]] < $channel_width - 0.01} {
        lappend narrow [format %.3f [um [expr {$bx1 - $ax2}]]]
      }
      if {![blocked $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]} {
        lappend open [[lindex $row $index 1] getName]
      }
    }
  }
  report "column channels" [expr {[llength $narrow] == 0 && [llength $open] == 0}] \
    "narrower than $channel_width um: $narrow, without blockage: $open"

  set north_bottom [tcl::mathfunc::min {*}[lmap entry $north {[[lindex $entry 1] getBBox] yMin}]]
  set south_top [tcl::mathfunc::max {*}[lmap entry $south {[[lindex $entry 1] getBBox] yMax}]]
  set spine [um [expr {$north_bottom - $south_top}]]
  report "spine" [expr {abs($spine - $spine_height) <= 0.1}] [format "%.3f um between the rows, target %.0f" $spine $spine_height]

  # Memories
  proc pin_side {inst} {
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lassign [box_list [$iterm getBBox]] px1 py1 px2 py2
        set distances [list west [expr {$px1 - $x1}] east [expr {$x2 - $px2}] \
          south [expr {$py1 - $y1}] north [expr {$y2 - $py2}]]
        set side west
        foreach {name distance} $distances {
          if {$distance < [dict get $distances $side]} {
            set side $name
          }
        }
        return $side
      }
    }
    return none
  }

  # Free room in front of a macro's pin edge, up to the die edge or the next macro
  proc room_in_front {inst side} {
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    switch $side {
      west { set room [expr {$x1 - [$::die xMin]}] }
      east { set room [expr {[$::die xMax] - $x2}] }
      south { set room [expr {$y1 - [$::die yMin]}] }
      north { set room [expr {[$::die yMax] - $y2}] }
      default { return 0 }
    }
    foreach other [$::block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} {
        continue
      }
      lassign [box_list [$other getBBox]] ox1 oy1 ox2 oy2
      switch $side {
        west { if {$oy2 > $y1 && $oy1 < $y2 && $ox2 <= $x1} { set room [expr {min($room, $x1 - $ox2)}] } }
        east { if {$oy2 > $y1 && $oy1 < $y2 && $ox1 >= $x2} { set room [expr {min($room, $ox1 - $x2)}] } }
        south { if {$ox2 > $x1 && $ox1 < $x2 && $oy2 <= $y1} { set room [expr {min($room, $y1 - $oy2)}] } }
        north { if {$ox2 > $x1 && $ox1 < $x2 && $oy1 >= $y2} { set room [expr {min($room, $oy1 - $y2)}] } }
      }
    }
    return [um $room]
  }

  set memories {}
  foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
      lappend memories $inst
    }
  }
  report "memories" [expr {[llength $memories] == 14}] "[llength $memories] fakeregfile macros, expected 14"

  set illegal {}
  set blind {}
  set bare {}
  set astray {}
  set halo [expr {round($sram_halo * $dbu)}]
  set east_start [expr {[$die xMax] - round($east_band * $dbu)}]
  foreach inst $memories {
    set master [$inst getMaster]
    set legal [list R0]
    if {[$master getSymmetryX]} { lappend legal MX }
    if {[$master getSymmetryY]} { lappend legal MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
    if {[$master getSymmetryR90]} { lappend legal R90 R270 MXR90 MYR90 }
    if {[lsearch -exact $legal [$inst getOrient]] < 0} {
      lappend illegal "[$inst getName] [$inst getOrient]"
    }
    set side [pin_side $inst]
    set room [room_in_front $inst $side]
    if {$room < 5.0} {
      lappend blind [format "%s %s %.1f" [$inst getName] $side $room]
    }
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    # rows stop row_halo_x beside a memory, where its pins face the logic, and
    # sram_halo north and south of it
    set side_halo [expr {round($row_halo_x * $dbu)}]
    set intruders [cells_within [expr {$x1 - $side_halo}] [expr {$y1 - $halo}] [expr {$x2 + $side_halo}] [expr {$y2 + $halo}]]
    if {[llength $intruders] > 0} {
      lappend bare "[$inst getName] ([llength $intruders] cells, [lindex $intruders 0])"
    }
    set name [$inst getName]
    if {([string match u_replay_* $name] && $x2 > [$die xMin] + round($west_band * $dbu)) ||
        (![string match u_replay_* $name] && $x1 < $east_start)} {
      lappend astray $name
    }
  }
  report "memory orientations" [expr {[llength $illegal] == 0}] "illegal for their LEF symmetry: $illegal"
  report "memory pins face logic" [expr {[llength $blind] == 0}] "pin edges with under 5 um of room: $blind"
  report "memory halos" [expr {[llength $bare] == 0}] "with a logic cell within $row_halo_x um east or west or $sram_halo um north or south: $bare"
  report "memory bands" [expr {[llength $astray] == 0}] "replay west, others east; astray: $astray"

  set east_column {}
  foreach inst $memories {
    if {![string match u_replay_* [$inst getName]]} {
      lappend east_column [list [[$inst getBBox] yMin] [$inst getName]]
    }
  }
  set lowest [lindex [lsort -integer -index 0 $east_column] 0 1]
  report "coarse line" [string match u_coarse_line* $lowest] "southernmost east memory: $lowest"

  check_pin_sides [list west $west_pins east $east_pins south $south_pins \
    north [concat $clock_port $north_west_pins $north_east_pins]]
  lassign [pin_box [$block findBTerm $clock_port]] x1 y1 x2 y2
  set offset [um [expr {($x1 + $x2) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  set edge [pin_edge [$block findBTerm $clock_port]]
  report "clock pin" [expr {abs($offset) <= 1.0 && $edge eq "north"}] \
    [format "on the %s edge, %.3f um from its middle, expected north" $edge $offset]

  # Supply straps on M8 and M9 with pins on M9
  foreach net_name {VDD VSS} {
    set layers {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    report "supply straps $net_name" [expr {[lsearch $layers M8] >= 0 && [lsearch $layers M9] >= 0}] "layers $layers"
  }
  check_supply_pins M9
  check_taps 30
  check_scan $scan_chain_count $scan_in_port $scan_out_port $sync_first_stage $scan_exclude \
    $scan_enable_port $scan_max_fanout
}

finish
