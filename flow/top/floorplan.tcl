# Top floorplan

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set netlist [file join $build_root $level synth.v]
set flavours [netlist_flavours $netlist]
set tile_dir [file join $build_root $tile_level]

# Read the kit, the macros and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs $flavours] {
  read_lef $lef
}
# The 128x64 register file's abstract is the build's copy, whose supply bars
# start 96 nm from the pins, as the kit's 64x64 abstract has them.
read_lef [file join $build_root lib fakeregfile_128x64.lef]
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef [file join $tile_dir $tile_level.lef]
read_libs [cell_libs $flavours SS]
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty [file join $tile_dir ${tile_level}_SS.lib]
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die around the tile array
set tile_master [$db findMaster $tile_level]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set array_width [expr {4 * $tile_width + 3 * $channel_width}]
set array_height [expr {2 * $tile_height + $spine_height}]
set die_width [snap_up [expr {$west_band + $array_width + $east_band}] 0.432]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] 0.54]
if {$die_height < $array_height + 2 * $core_margin_y + 4} {
  error "tile array of $array_height um does not fit a die $die_height um high"
}
puts [format "tile %.3f x %.3f um, array %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $array_width $array_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles, north row upright and south row mirrored, so that all pins face the spine
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_level} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
set spine_bottom [expr {$die_height / 2 - $spine_height / 2}]
set spine_top [expr {$die_height / 2 + $spine_height / 2}]
set index 0
foreach name $tiles {
  set column [expr {$index % 4}]
  set x [expr {$west_band + $column * ($tile_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr {$spine_bottom - $tile_height}]] -orientation MX
  }
  incr index
}

# Block the repeater channels east of each tile column for the placer
# The channels between the columns and the one along the array's east edge
# hold only the repeaters that the placement script plans and fixes there. The
# blockages are soft, since the fixed end caps stand under them, and keep the
# first placement out; placement blocks the rest of each row once its
# repeaters are fixed.
set channel_dbu [expr {round($channel_width * $dbu)}]
foreach row [list [lrange $tiles 0 3] [lrange $tiles 4 7]] {
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_dbu}] [$box yMax]]
    $blockage setSoft
  }
}

# Find the memories by name and master
proc memories {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc memory_height {name} {
  return [expr {double([[[$::block findInst $name] getMaster] getHeight]) / $::dbu}]
}

# Find the end caps that tapcell puts at the rows' ends
set tap_flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
set end_cap_width [[$db findMaster TAPCELL_ASAP7_75t_$tap_flavour] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Block a halo round a memory, but not the end caps of the rows that stop
# beside it, which may not stand under a blockage. The rows stop at the row
# halo rounded out to a site. The strips beside the memory are soft, so that
# filling reaches the end caps: a row between two memories whose only taps
# are its end caps otherwise leaves its n-well untied.
proc block_halo {box} {
  set halo [expr {round($::sram_halo * $::dbu)}]
  set clear [expr {round($::row_halo_x * $::dbu) + $::site_width + $::end_cap_width}]
  set west [expr {[$box xMin] - $halo}]
  set south [expr {[$box yMin] - $halo}]
  set east [expr {[$box xMax] + $halo}]
  set north [expr {[$box yMax] + $halo}]
  foreach strip [list [list $west [expr {[$box xMin] - $clear}]] [list [expr {[$box xMax] + $clear}] $east]] {
    [odb::dbBlockage_create $::block [lindex $strip 0] $south [lindex $strip 1] $north] setSoft
  }
  set rowless [expr {round($::row_halo_x * $::dbu)}]
  odb::dbBlockage_create $::block [expr {[$box xMin] - $rowless}] $south [expr {[$box xMax] + $rowless}] [$box yMin]
  odb::dbBlockage_create $::block [expr {[$box xMin] - $rowless}] [$box yMax] [expr {[$box xMax] + $rowless}] $north
}

# Stack memories in a column centred on the die, each with a halo of blockage
proc place_column {names x orientation gap} {
  set total [expr {$gap * ([llength $names] - 1)}]
  foreach name $names {
    set total [expr {$total + [memory_height $name]}]
  }
  set y [expr {$::die_height / 2 - $total / 2}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    block_halo [[$::block findInst $name] getBBox]
    set y [expr {$y + [memory_height $name] + $gap}]
  }
}

# Place the replay memories in two west columns, the first facing the feeders
# at the west edge and the second facing the spine
set replay [memories u_replay_*]
if {[llength $replay] != 9} {
  error "expected 9 replay memories, found [llength $replay]"
}
lassign $replay_columns west_x west_orientation east_x east_orientation

# Stack the second column so that the reference buffer lies just north of the
# spine, because it feeds every column hop and the back end, where an
# alternate's buffer feeds one column.
place_column [lrange $replay 0 4] $west_x $west_orientation $replay_gap
place_column [list {*}[lrange $replay 5 6] [lindex $replay 8] [lindex $replay 7]] $east_x $east_orientation $replay_gap

# Place the east column from the south, the coarse line next to the coarse pins
set east_names {}
foreach pattern $east_order {
  lappend east_names {*}[memories $pattern*]
}
if {[llength $east_names] != 5} {
  error "expected 5 east memories, found [llength $east_names]"
}
place_column $east_names [expr {$die_width - $east_band + $east_column}] R0 $east_gap

# Insert taps and end caps, with rows cut back from every macro
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$tap_flavour \
  -endcap_master TAPCELL_ASAP7_75t_$tap_flavour \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Place the clock at the middle of the north edge
set clock_x [snap_to_track [expr {$die_width / 2}] $end_pin_layer]
place_pin -pin_name $clock_port -layer $end_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary

# Place the streams on the west and east edges, north to south
set west_names [expand_ports $west_pins]
place_pin_row [lreverse $west_names] west $pin_corner_gap [expr {$die_height - $pin_corner_gap}] $side_pin_layer
set east_names [expand_ports $east_pins]
place_pin_row [lreverse $east_names] east [expr {$die_height / 2 - 20}] [expr {$die_height / 2 + 20}] $side_pin_layer

# Place the coarse stream under the east band, next to the coarse line
set east_start [expr {$die_width - $east_band}]
set south_names [expand_ports $south_pins]
place_pin_row $south_names south [expr {$east_start + 4}] [expr {$die_width - $pin_corner_gap}] $end_pin_layer

# Place test, reset and scan pins west of the clock and APB over the east band
set north_west_names [expand_ports $north_west_pins]
place_pin_row $north_west_names north [expr {$clock_x - 40}] [expr {$clock_x - 2}] $end_pin_layer
set north_east_names [expand_ports $north_east_pins]
place_pin_row $north_east_names north [expr {$east_start + 4}] [expr {$die_width - $pin_corner_gap}] $end_pin_layer

# Stop on any port that no group names
set grouped [concat $clock_port $west_names $east_names $south_names $north_west_names $north_east_names]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] is in no pin group"
  }
}

# Release 2.0's islands of spare cells
if {$spare_islands} {
  source [file join [file dirname [info script]] islands.tcl]
  build_islands
}

save_stage $level floorplan
