# Outline check

source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(OUTLINE_LEVEL)
set def_file $::env(OUTLINE_DEF)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
set failures 0

proc report {name passed detail} {
  puts [format "%s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "outline: $::failures failed"
  exit [expr {$::failures > 0}]
}

# Read the layout
foreach file [concat $def_file $macro_lefs] {
  if {![file readable $file]} {
    report "file $file" 0 "missing"
    finish
  }
}
puts "outline: reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  report "layout" 0 "no instances in $def_file"
  finish
}
set dbu [$block getDbUnitsPerMicron]

# Utilization of the tile, without fill
if {$level eq "merge_tile"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {[info exists ::env(OUTLINE_START)] && $::env(OUTLINE_START)} {
    report "starting utilization" [expr {abs($utilization - 58.0) <= 1.0}] \
      [format "%.1f%% of a %.1f um2 core in %s, target 58%% within 1 point" $utilization $core_area [file tail $def_file]]
  } else {
    report "utilization" [expr {$utilization >= 52.0 && $utilization <= 64.0}] \
      [format "%.1f%% of the core without fill in %s, band 52%% to 64%% around the 58%% start" $utilization [file tail $def_file]]
  }
}

# Channels between the tiles
if {[string match margaret_mfnr* $level]} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "merge_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $tiles] != 8} {
    report "tiles" 0 "[llength $tiles] merge_tile instances, expected 8"
    finish
  }

  # Group the tiles into rows by their lower edge
  set rows [dict create]
  foreach tile $tiles {
    dict lappend rows [lindex $tile 2] $tile
  }
  set widest 0.0
  set gaps {}
  dict for {y row} $rows {
    set row [lsort -integer -index 1 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [expr {double([lindex $row $index 1] - [lindex $row $index-1 3]) / $dbu}]
      lappend gaps [format %.3f $gap]
      set widest [expr {max($widest, $gap)}]
    }
  }
  report "column channels" [expr {[dict size $rows] == 2 && $widest <= 10.0 && [llength $gaps] == 6}] \
    "[dict size $rows] rows, gaps $gaps um, widest [format %.3f $widest] (limit 10)"

  set bottoms [lsort -integer [dict keys $rows]]
  set south_top [tcl::mathfunc::max {*}[lmap tile [dict get $rows [lindex $bottoms 0]] {lindex $tile 4}]]
  set north_bottom [lindex $bottoms end]
  set spine [expr {double($north_bottom - $south_top) / $dbu}]
  report "spine channel" [expr {$spine > 0.0 && $spine <= 10.0}] [format "%.3f um between the rows (limit 10)" $spine]
}

finish
