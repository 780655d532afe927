# Cells in the repeater channels

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $repo_dir flow top settings.tcl]

set def_file $::env(CHANNEL_DEF)
foreach path [concat [list $def_file] $::env(MACRO_LEFS)] {
  if {![file readable $path]} {
    puts "FAIL  channel cells: $path is missing"
    exit 1
  }
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the channel east of each tile, as the floorplan blocks it
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_level} {
    set box [$inst getBBox]
    lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel_width * $dbu)}] [$box yMax]]
  }
}
if {[llength $channels] != 8} {
  puts "FAIL  channel cells: found [llength $channels] tiles, expected 8"
  exit 1
}

# Sort every cell that overlaps a channel
set counts [dict create planned 0 physical 0 other 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(channel_repeat|column_buffer)} $name]} {
    dict incr counts planned
  } elseif {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    dict incr counts physical
  } else {
    dict incr counts other
    lappend others "[$master getName] $name"
  }
}
foreach line [lsort $others] {
  puts "channel cell: $line"
}
puts "channel cells: [dict get $counts planned] planned repeaters, [dict get $counts physical] physical cells, [dict get $counts other] other cells in $def_file"
