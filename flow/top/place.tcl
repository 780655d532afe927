# Top placement

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set flavours [netlist_flavours [file join $build_root $level synth.v]]
set tile_dir [file join $build_root $tile_level]
set libs [concat [cell_libs $flavours SS] $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib \
  [file join $tile_dir ${tile_level}_SS.lib]]
open_stage $level pdn $libs $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Give M8 and M9 resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Find the outline of the bands, the spine and the tile columns
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

set core [box_um [$block getCoreArea]]
lassign $core core_west core_south core_east core_north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_level} {
    lappend tiles [$inst getName]
  }
}
set tile_boxes [lmap name [lsort -dictionary $tiles] {box_um [[$block findInst $name] getBBox]}]
set spine_south [expr {[lindex $tile_boxes 4 3] + $row_halo_y}]
set spine_north [expr {[lindex $tile_boxes 0 1] - $row_halo_y}]
set spine_middle [expr {($spine_south + $spine_north) / 2}]
set array_east [lindex $tile_boxes 3 2]
set replay_west [expr {[lindex $replay_columns 0] - $sram_halo}]
set replay_east_box [box_um [[$block findInst u_replay_ref.u_macro] getBBox]]
set replay_east [expr {[lindex $replay_east_box 2] + $sram_halo}]

# Collect the cells of one unit that feed the given registers, stopping at
# other registers and at the unit's edge
proc fanin_cone {unit patterns} {
  set cone [dict create]
  set queue {}
  foreach inst [$::block getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      dict set cone [$inst getName] $inst
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set name [$source getName]
        if {![$driver isOutputSignal] || [dict exists $cone $name] || ![string match $unit $name]
            || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$source getMaster] getName]]} {
          continue
        }
        dict set cone $name $source
        lappend queue $source
      }
    }
  }
  return [dict values $cone]
}

# Fence every unit to its part of the floorplan
# Use inclusive regions, which hold their members in but let repair buffers
# and the cells of no unit stand anywhere, because buffers join no group.
proc fence_cells {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst $cells {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  set room 0.0
  foreach box $boxes {
    lassign $box west south east north
    set room [expr {$room + ($east - $west) * ($north - $south)}]
  }
  puts [format "region %-16s %5d cells %7.1f um2 in %7.1f um2" $name $count $area $room]
}

proc cells_matching {patterns {except {}}} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[matches_any $name $patterns] && ![matches_any $name $except]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Match one copy of the reset pipeline's second and third stages
proc reset_copy {index} {
  return [format {u_reset_pipe.stage?\\\[%d\\\]*} $index]
}

proc fence_units {name boxes patterns} {
  fence_cells $name $boxes [cells_matching $patterns]
}

# Return the group of the driver of a cell, or else of one of its loads
proc neighbour_group {inst} {
  foreach side {input output} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      if {$side eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {$side eq "input" && ![$other isOutputSignal]} {
          continue
        }
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          return $group
        }
      }
    }
  }
  return NULL
}

# Put the APB block, its synchronizers and the settings at the east band's
# north end. The broadcast source's noise select joins them, so that the 192
# selected noise bits cross the die instead of all 1,536 noise registers.
set east_west [expr {$array_east + $channel_width}]
fence_cells settings [list [list $east_west $apb_south $core_east $core_north]] [concat \
  [fanin_cone u_broadcast_source.* {u_broadcast_source.noise_source* u_broadcast_source.level_select_clone*}] \
  [cells_matching [list u_apb.* u_settings.* u_sync_* u_rst_apb_sync.* [reset_copy 7]] u_settings.active_frames_q*]]

# Put the output stage at the east edge beside the merged pins, and the rest
# of the back end between the spine and the settings
set sram_east [expr {[lindex [box_um [[$block findInst u_ola_acc0.u_macro] getBBox]] 2] + $sram_halo}]
set output_south [expr {$spine_middle - $output_reach}]
set output_north [expr {$spine_middle + $output_reach}]
fence_units output [list [list $sram_east $output_south $core_east $output_north]] {u_backend.u_drain.u_fifo.*}
fence_units backend [list \
  [list $east_west $core_south $sram_east $apb_south] \
  [list $sram_east $core_south $core_east $output_south] \
  [list $sram_east $output_north $core_east $apb_south]] [list u_backend.* u_coarse_line.* u_ola_acc* [reset_copy 6]]

# Put the feeders along the west edge
fence_units feeders [list [list $core_west $core_south $replay_west $core_north]] [list u_feed_* [reset_copy 0]]

# Put the scheduler, the broadcast source and the pixel reset at the spine's
# west end. The frame count is loaded there too, because it enables about a
# thousand registers of the feeders and the scheduler and few in the back end.
set west_end [expr {[lindex $tile_boxes 0 0] - $row_halo_x}]
fence_units broadcast [list [list $replay_east [expr {$spine_middle - $broadcast_reach}] \
  $west_end [expr {$spine_middle + $broadcast_reach}]]] \
  [list u_scheduler.* u_broadcast_source.* u_settings.active_frames_q* u_rst_pix_sync.* \
    [reset_copy 1]]

# Put each column's hop registers in the spine under its live and replay
# pins, and the return hops of both its tiles under their merge pins
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $tile_boxes $column] tile_west
  set hop_west [expr {$tile_west - $channel_width / 2}]
  set hop_east [expr {$tile_west + $hop_share * ([lindex $tile_boxes $column 2] - $tile_west)}]
  set return_east [expr {min([lindex $tile_boxes $column 2] + $channel_width / 2, $array_east + $channel_width / 2)}]
  set column_cells [list u_column_hop$column.* [reset_copy [expr {$column + 2}]] [reset_copy [expr {$column + 8}]] [reset_copy [expr {$column + 12}]]]
  # Put the reset pipeline's first stage in the middle of the spine, because
  # it feeds the second stage of every unit across the whole die.
  if {$column == 2} {
    lappend column_cells u_reset_pipe.stage1*
  }
  fence_units column$column [list [list $hop_west $spine_south $hop_east $spine_north]] $column_cells
  fence_units return$column [list [list $hop_east $spine_south $return_east $spine_north]] \
    [list u_return_hop$column.* u_return_hop[expr {$column + 4}].*]
}

# Give the cells of no unit the region of a neighbour
# The placer keeps loose cells out of every region, and the east band is all
# regions, so a loose cell of the back end would land north or south of the
# tile array.
for {set pass 0} {$pass < 4} {incr pass} {
  set adopted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [string match TAPCELL* [$master getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set group [neighbour_group $inst]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "pass $pass: $adopted loose cells joined a region"
}

# Place for timing
# Keep the netlist unchanged during placement, because buffers put in by the
# placer join no region and would be pushed out of the bands.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Put a strip of top flops ahead of the tile chains of each top chain
set flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
if {$spare_islands} {
  read_spare_list $spare_list
}
set chains [stitch_top_chains $block $scan_chain_count $scan_in_port $sync_first_stage $flavour]
write_scan_chains $chains [file join $build_root $level scan_chains.txt]

# Drive each long net with a strong buffer and repeat it in the column channels
# Left to repair, a long net got a repeater every 60 um or so in the spine,
# whose rows then filled up, and repeaters left to the placer drifted together
# until one stage spanned 389 um. So each repeater stands fixed where its net
# crosses a channel between tile columns, and the spine keeps its rows for the
# hop registers and their gates.
proc iterm_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Move a point that falls on a tile to the nearest edge of the tile, outside it
proc off_tiles {x y} {
  foreach box $::tile_boxes {
    lassign $box west south east north
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      set moves [list [list [expr {$x - $west + 1.0}] [expr {$west - 1.0}] $y] \
        [list [expr {$east - $x + 1.0}] [expr {$east + 1.0}] $y] \
        [list [expr {$y - $south + 1.0}] $x [expr {$south - 1.0}]] \
        [list [expr {$north - $y + 1.0}] $x [expr {$north + 1.0}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Put a repeater into the nearest region within 10 um, since the placer keeps
# cells of no region out of every region, and regions cover the whole spine
# but its edges next to the tiles.
proc join_region {inst x y} {
  set best {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [box_um $box] west south east north
      set distance [expr {max($west - $x, 0.0, $x - $east) + max($south - $y, 0.0, $y - $north)}]
      if {$distance <= 10.0 && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance [$region getName]]
      }
    }
  }
  if {$best ne {}} {
    # The return hops fill their regions: use the column's beside them.
    [$::block findGroup [string map {return column} [lindex $best 1]]] addInst $inst
  }
}

# Collect the free span of each row in the channel east of each tile column,
# north and south of the spine, without the end caps
proc channel_rows {column} {
  set rows {}
  foreach tile [list $column [expr {$column + 4}]] {
    lassign [lindex $::tile_boxes $tile] west south east north
    set west [expr {round($east * $::dbu)}]
    set east [expr {$west + round($::channel_width * $::dbu)}]
    set south [expr {round($south * $::dbu)}]
    set north [expr {round($north * $::dbu)}]
    set caps {}
    foreach cap $::tap_boxes {
      if {[$cap xMax] > $west && [$cap xMin] < $east && [$cap yMin] >= $south && [$cap yMax] <= $north} {
        lappend caps $cap
      }
    }
    foreach row [$::block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $south || [$box yMax] > $north || [$box xMax] <= $west || [$box xMin] >= $east} {
        continue
      }
      set from [expr {max([$box xMin], $west)}]
      set to [expr {min([$box xMax], $east)}]
      foreach cap $caps {
        if {[$cap yMin] != [$box yMin] || [$cap xMax] <= $from || [$cap xMin] >= $to} {
          continue
        }
        if {[$cap xMin] - $from < $to - [$cap xMax]} {
          set from [$cap xMax]
        } else {
          set to [$cap xMin]
        }
      }
      lappend rows [list [$box yMin] [$row getOrient] $from $to]
    }
  }
  return $rows
}

set tap_boxes {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend tap_boxes [$inst getBBox]
  }
}
set channel_rows [lmap column {0 1 2 3} {channel_rows $column}]
set channel_middles [lmap column {0 1 2 3} {expr {[lindex $tile_boxes $column 2] + $channel_width / 2}}]
puts "channel rows: [lmap rows $channel_rows {llength $rows}]"

# Fix a new cell in the free place of a channel nearest to a height
proc fix_in_channel {inst column y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set target [expr {round($y * $::dbu)}]
  set best -1
  set index 0
  foreach row [lindex $::channel_rows $column] {
    lassign $row row_y orient from to
    if {$to - $from >= $width && ($best < 0 || abs($row_y - $target) < $best_distance)} {
      set best $index
      set best_distance [expr {abs($row_y - $target)}]
    }
    incr index
  }
  if {$best < 0} {
    error "channel east of tile column $column is full"
  }
  lassign [lindex $::channel_rows $column $best] row_y orient from to
  lset ::channel_rows $column $best [list $row_y $orient [expr {$from + $width}] $to]
  $inst setOrient $orient
  $inst setLocation $from $row_y
  $inst setPlacementStatus FIRM
  # A new buffer takes the region of its net's driver, which stands elsewhere
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  return [list [expr {double($from + $width / 2) / $::dbu}] [expr {double($row_y) / $::dbu}]]
}

proc pin_of {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc tile_column {inst} {
  set x [expr {double([[$inst getBBox] xMin]) / $::dbu}]
  for {set column 0} {$column < 4} {incr column} {
    if {abs($x - [lindex $::tile_boxes $column 0]) < 1.0} {
      return $column
    }
  }
  error "[$inst getName] stands in no tile column"
}

# Return the tile columns whose tiles a net reaches
proc tile_columns {net} {
  set columns [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::tile_level} {
      dict lappend columns [tile_column $inst] [pin_of $iterm]
    }
  }
  return $columns
}

# Give a setting that every tile column reads a buffer in each column's
# channel, which drives the column's two tiles and the next column's buffer,
# in order from the driver's end of the array
proc distribute_to_columns {net} {
  set columns [tile_columns $net]
  lassign [iterm_um [$net getFirstOutput]] driver_x
  set order [lsort -integer [dict keys $columns]]
  if {$driver_x > [lindex $::channel_middles 1]} {
    set order [lreverse $order]
  }
  set remaining [concat {*}[dict values $columns]]
  foreach column $order {
    set buffer [insert_buffer -buffer_cell $::column_buffer -load_pins $remaining \
      -location [list [lindex $::channel_middles $column] $::spine_middle] \
      -buffer_name column_buffer -net_name column_net]
    fix_in_channel [$::block findInst [get_full_name $buffer]] $column $::spine_middle
    set taken [dict get $columns $column]
    set remaining [lmap pin $remaining {expr {$pin in $taken ? [continue] : $pin}}]
  }
  return [llength $order]
}

# Repeat a long net where it crosses a channel towards loads beyond the
# reach, or else at most a step towards them outside the tiles
proc repeat_long_net {net depth} {
  set driver [$net getFirstOutput]
  lassign [iterm_um $driver] driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [iterm_um $iterm] x y
    set reach $::band_reach
    foreach middle $::channel_middles {
      if {($middle > $driver_x + $::channel_width && $middle < $x) || ($middle < $driver_x - $::channel_width && $middle > $x)} {
        set reach $::long_net_reach
      }
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      dict lappend groups [expr {$x > $driver_x ? "east" : "west"}] [list [pin_of $iterm] $x $y]
    }
  }
  if {$depth >= 8} {
    return 0
  }
  set count 0
  dict for {side loads} $groups {
    set pins [lmap load $loads {lindex $load 0}]
    set xs [lmap load $loads {lindex $load 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set far_x [expr {$side eq "east" ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]

    # Take the farthest channel within a step that lies between the driver and the loads
    set crossing -1
    set beyond 0
    foreach column {0 1 2 3} middle $::channel_middles {
      set ahead [expr {$side eq "east" ? $middle - $driver_x : $driver_x - $middle}]
      set behind_far [expr {$side eq "east" ? $middle < $far_x : $middle > $far_x}]
      if {$ahead <= $::channel_width || !$behind_far} {
        continue
      }
      if {$ahead > $::long_net_step} {
        set beyond 1
        continue
      }
      if {$crossing < 0 || $ahead > $best_ahead} {
        set crossing $column
        set best_ahead $ahead
      }
    }
    if {$crossing >= 0} {
      set middle [lindex $::channel_middles $crossing]
      set buffer [insert_buffer -buffer_cell $::channel_repeater -load_pins $pins \
        -location [list $middle $centre_y] -buffer_name channel_repeat -net_name long_net]
      fix_in_channel [$::block findInst [get_full_name $buffer]] $crossing $centre_y
    } else {
      set step [expr {$beyond ? $::long_net_step : $::band_step}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      set share [expr {min(1.0, $step / max($distance, 1.0))}]
      lassign [off_tiles [expr {$driver_x + $share * ($centre_x - $driver_x)}] \
        [expr {$driver_y + $share * ($centre_y - $driver_y)}]] x y

      # Shorten the step where moving off a tile took the repeater beyond
      # it, since the wire before the repeater would break the slew limit.
      for {set tries 0} {$tries < 4 && abs($x - $driver_x) + abs($y - $driver_y) > $step} {incr tries} {
        set share [expr {$share * 0.7}]
        lassign [off_tiles [expr {$driver_x + $share * ($centre_x - $driver_x)}] \
          [expr {$driver_y + $share * ($centre_y - $driver_y)}]] x y
      }
      set buffer [insert_buffer -buffer_cell $::long_net_repeater -load_pins $pins -location [list $x $y] \
        -buffer_name long_repeat -net_name long_net]
      join_region [$::block findInst [get_full_name $buffer]] $x $y
    }
    set next [[$::block findInst [get_full_name $buffer]] findITerm Y]
    incr count [expr {1 + [repeat_long_net [$next getNet] [expr {$depth + 1}]]}]
  }
  return $count
}

# Move each gate that holds a tile's scan input low outside shift beside the
# tile pin, in the spine. The placer put it for the scan input port that it
# read before the chains were stitched, so it can stand far from both its new
# driver and the pin, with one long net on each side.
set head_gates 0
foreach name [lsort -dictionary $tiles] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set gate [$driver getInst]
    lassign [off_tiles {*}[iterm_um $iterm]] x y
    set y [expr {$y < $spine_middle ? $y + $row_halo_y : $y - $row_halo_y}]
    set group [$gate getGroup]
    if {$group ne "NULL"} {
      $group removeInst $gate
    }
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    join_region $gate $x $y
    incr head_gates
  }
}
puts "scan head gates: $head_gates moved beside their tile pins"

set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net getITermCount] - 1 > $long_net_fanout} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk_pix rclk wclk}} {
      set clock 1
    }
  }
  set box [$net getTermBBox]
  if {$clock || ([$box dx] + [$box dy]) <= $long_net_span * $dbu} {
    continue
  }
  lappend long_nets $net
}
set repeaters 0
set column_buffers 0
set distributed 0
set driven {}
foreach net $long_nets {
  set driver [$net getFirstOutput]
  lassign [iterm_um $driver] x y
  set buffer [insert_buffer -net [$net getName] -buffer_cell $long_net_driver -location [list $x $y] \
    -buffer_name long_drive -net_name long_net]
  lappend driven [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
}

# Take the places nearest the spine for the settings, whose paths to the tiles are the longest
foreach net $driven {
  if {[dict size [tile_columns $net]] >= 3} {
    incr column_buffers [distribute_to_columns $net]
    incr distributed
  }
}
foreach net $driven {
  if {[dict size [tile_columns $net]] < 3} {
    incr repeaters [repeat_long_net $net 0]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(long_drive|long_repeat|channel_repeat|column_buffer)} [$inst getName]]} {
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
  }
}
puts "long nets: [llength $long_nets] over $long_net_span um with one $long_net_driver each and $repeaters repeaters"
puts "tile settings: $distributed nets with $column_buffers column buffers"
# Block the rest of each channel row, so that legalizing puts no other cell there
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach rows $channel_rows {
  foreach row $rows {
    lassign $row row_y orient from to
    if {$to > $from} {
      odb::dbBlockage_create $block $from $row_y $to [expr {$row_y + $row_height}]
    }
  }
}
set repeater_width [[[ord::get_db] findMaster $channel_repeater] getWidth]
puts "channel rows with room for a repeater: [lmap rows $channel_rows {llength [lmap row $rows {expr {[lindex $row 3] - [lindex $row 2] >= $repeater_width ? 1 : [continue]}}]}]"

# Buffer high fanout nets, scan_en among them
# Repair puts buffers along the nets' paths over the tiles, and a buffer left
# there is legalized into the rows north or south of the array, so move each
# into the spine.
estimate_parasitics -placement
set_max_fanout $scan_max_fanout [current_design]
set places [note_places]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
keep_in_spine $places

# Give the new buffers the region nearest to where repair put them, or the
# placer would push those in the spine out to the die's north and south edges
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]
      && [$inst getPlacementStatus] ne "FIRM" && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    join_region $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
}

# Place the new buffers again from where repair put them
# Repair drops them along the nets' paths over the tiles, and legalizing alone
# moved them up to 175 um and stretched the wires by 61%.
global_placement -incremental -density $place_density

# Legalize
detailed_placement

# Repair setup at the slow corner, with the floorplan's repeaters at their sizes
# With ideal clocks and placement parasitics, repair upsized 1,900 long-net
# drivers on release 2.2, 482 of them to BUFx24, and later stages kept them, at
# about 0.5 mW. The tree and routing stages size them on real arrivals.
set planned [lmap inst [$block getInsts] {
  expr {[regexp {^(long_drive|long_repeat|channel_repeat|column_buffer)} [$inst getName]] ? $inst : [continue]}
}]
foreach inst $planned {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing -setup
foreach inst $planned {
  $inst setDoNotTouch 0
}

# Legalize again
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report [file join $build_root $level place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_tns
report_design_area
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report

# Report the cell area in each region
foreach region [$block getRegions] {
  set area 0.0
  set room 0.0
  foreach box [$region getBoundaries] {
    lassign [box_um $box] west south east north
    set room [expr {$room + ($east - $west) * ($north - $south)}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  puts [format "region %-16s %7.1f um2 of cells in %7.1f um2" [$region getName] $area $room]
}

save_stage $level placed
