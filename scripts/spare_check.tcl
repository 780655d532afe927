# Spare-cell check of a top with islands of spare cells
#
# Reads a layout (DEF), the level's list of spare cells and its scan chains.
# Counts the islands and their cells by kind and region against the plan's
# island (the settings' spare_kinds and ties), measures the largest distance
# from any placed cell of the top's own, outside the column channels, to the
# nearest complete island, and checks that each spare is unused: outputs
# unconnected, inputs on a tie of its island, flip-flops clocked from clk_pix
# through buffers alone, and a flip-flop whose D is off its tie on a chain.
# Writes the spare-cell table.
#
# Environment: SPARE_DEF, SPARE_LIST, SPARE_CHAINS, SPARE_TABLE, MACRO_LEFS

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc report {name passed detail} {
  puts [format "%-30s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "spare cells: $::failures failed"
  exit [expr {$::failures > 0}]
}

foreach variable {SPARE_DEF SPARE_LIST SPARE_CHAINS SPARE_TABLE} {
  if {![info exists ::env($variable)]} {
    report "input $variable" 0 "not set"
    finish
  }
}
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
foreach path [concat $::env(SPARE_DEF) $::env(SPARE_LIST) $::env(SPARE_CHAINS) $macro_lefs] {
  if {![file readable $path]} {
    report "file $path" 0 "missing"
    finish
  }
}

source [file join $repo_dir flow top settings.tcl]
source [file join $repo_dir flow top islands.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs {R L SL}] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the list: islands, dropped grid points and cells
set islands [dict create]
set dropped {}
set listed [dict create]
set channel [open $::env(SPARE_LIST)]
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    "" - "#" {}
    island {
      if {[llength $fields] != 9} {
        report "spare list" 0 "line $line_number: $line"
        finish
      }
      lassign $fields kind name region pitch grid_x grid_y place_x place_y moved
      dict set islands $name [dict create region $region pitch $pitch grid [list $grid_x $grid_y] \
        place [list $place_x $place_y] moved $moved cells {}]
    }
    dropped {
      lappend dropped [lrange $fields 1 end]
    }
    cell {
      lassign $fields kind name master island
      if {[llength $fields] != 4 || ![dict exists $islands $island]} {
        report "spare list" 0 "line $line_number: $line"
        finish
      }
      dict set listed $name [list $master $island]
      dict with islands $island {
        lappend cells $name
      }
    }
    default {
      if {![string match "#*" [lindex $fields 0]]} {
        report "spare list" 0 "line $line_number: $line"
        finish
      }
    }
  }
}
close $channel
if {[dict size $islands] == 0} {
  report "spare list" 0 "no island in $::env(SPARE_LIST)"
  finish
}

# Every spare cell of the layout is listed, and every listed one is placed
set unlisted {}
set spare_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $listed $name]} {
    dict set spare_insts $name $inst
  } elseif {[string match spare_* $name]} {
    lappend unlisted $name
  }
}
set missing {}
set changed {}
dict for {name entry} $listed {
  if {![dict exists $spare_insts $name]} {
    lappend missing $name
  } elseif {[[[dict get $spare_insts $name] getMaster] getName] ne [lindex $entry 0]} {
    lappend changed $name
  }
}
report "spare list" [expr {[llength $unlisted] + [llength $missing] + [llength $changed] == 0}] \
  "[dict size $listed] cells listed; [llength $unlisted] spare_* cells unlisted [lrange $unlisted 0 2],\
 [llength $missing] listed not placed [lrange $missing 0 2], [llength $changed] of another master [lrange $changed 0 2]"

# Kinds of each island against the plan
set expected [dict create $spare_tie $spare_ties]
foreach {kind count} $spare_kinds {
  dict set expected $kind $count
}
set plan_cells [tcl::mathop::+ {*}[dict values $expected]]
set short {}
set complete {}
set by_region [dict create]
set kinds_total [dict create]
dict for {name island} $islands {
  set counts [dict create]
  foreach cell [dict get $island cells] {
    if {![dict exists $spare_insts $cell]} {
      continue
    }
    set master [[[dict get $spare_insts $cell] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> kind]} {
      set kind $master
    }
    dict incr counts $kind
    dict incr kinds_total $kind
  }
  set ok [expr {[dict size $counts] == [dict size $expected]}]
  dict for {kind count} $expected {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} {
      set ok 0
    }
  }
  if {$ok} {
    lappend complete $name
  } else {
    lappend short "$name ($counts)"
  }
  dict incr by_region [dict get $island region]
}
report "island kinds" [expr {[llength $short] == 0}] \
  "[llength $complete] of [dict size $islands] islands hold the plan's $plan_cells cells by kind; short: [lrange $short 0 1]"
set region_text [join [lmap {region count} $by_region {format "%s %d" $region $count}] ", "]
puts "spare islands by region: $region_text; [llength $dropped] grid points dropped"
puts "spare cells by kind: [join [lmap {kind count} $kinds_total {format "%s %d" $kind $count}] ", "]"

# Outputs unconnected, inputs on a tie of the island, at most the plan's fanout a tie
proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

set connected_outputs {}
set untied_inputs {}
set wide_ties {}
set used_flops {}
set unchained_used {}
set flops {}
dict for {name inst} $spare_insts {
  set master [[$inst getMaster] getName]
  set island [lindex [dict get $listed $name] 1]
  if {[string match ${spare_tie}* $master]} {
    set net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $spare_tie_fanout || [llength [$net getBTerms]] > 0} {
      lappend wide_ties "$name ($loads inputs)"
    }
    continue
  }
  foreach iterm [signal_terms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connected_outputs "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }
  foreach iterm [signal_terms $inst INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ${spare_tie}* [[[$driver getInst] getMaster] getName]]
          && [dict exists $listed [[$driver getInst] getName]]
          && [lindex [dict get $listed [[$driver getInst] getName]] 1] eq $island} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend untied_inputs "$name/$pin"
      if {$pin eq "D" && [string match SDFH* $master]} {
        lappend used_flops $name
      }
    }
  }
}
report "spare outputs" [expr {[llength $connected_outputs] == 0}] \
  "[llength $connected_outputs] spare outputs connected [lrange $connected_outputs 0 2]"
report "spare inputs" [expr {[llength $untied_inputs] == 0}] \
  "[llength $untied_inputs] spare inputs off a tie of their island [lrange $untied_inputs 0 2]"
report "tie fanout" [expr {[llength $wide_ties] == 0}] \
  "[llength $wide_ties] ties over $spare_tie_fanout inputs or on a port [lrange $wide_ties 0 2]"

# A spare flip-flop whose D is off its tie is in use, and must be on a chain
set chained [dict create]
set channel [open $::env(SPARE_CHAINS)]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1} {
    dict set chained [lindex $fields 0] 1
  }
}
close $channel
if {[dict size $chained] == 0} {
  report "scan chains" 0 "no chained flop in $::env(SPARE_CHAINS)"
  finish
}
foreach name $used_flops {
  if {![dict exists $chained $name]} {
    lappend unchained_used $name
  }
}
report "used spare flip-flops" [expr {[llength $unchained_used] == 0}] \
  "[llength $used_flops] spare flip-flops with D off its tie, [llength $unchained_used] of them on no chain\
 [lrange $unchained_used 0 2]"

# Each spare flip-flop's clock pin on clk_pix, through buffers and inverters alone
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master]} {
      return "$master [$inst getName]"
    }
    set input [lindex [signal_terms $inst INPUT] 0]
    set net [$input getNet]
  }
  return "no port within 64 stages"
}
set off_clock {}
foreach inst $flops {
  set source [clock_source [$inst findITerm CLK]]
  if {$source ne "port $clock_port"} {
    lappend off_clock "[$inst getName] ($source)"
  }
}
report "spare flip-flop clocks" [expr {[llength $flops] > 0 && [llength $off_clock] == 0}] \
  "[llength $flops] spare flip-flops, [llength $off_clock] not clocked from $clock_port through buffers alone\
 [lrange $off_clock 0 1]"

# Boxes of the complete islands, in database units
set island_boxes [dict create]
foreach name $complete {
  set box {}
  foreach cell [dict get $islands $name cells] {
    set bbox [[dict get $spare_insts $cell] getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  dict set island_boxes $name $box
}

# Index the islands in buckets of 20 um
set bucket [expr {20 * $dbu}]
set buckets [dict create]
dict for {name box} $island_boxes {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      dict lappend buckets "$bx,$by" $name
    }
  }
}

# Nearest complete island to a point, searching rings of buckets outwards
proc nearest_island {x y} {
  set best {}
  set cx [expr {$x / $::bucket}]
  set cy [expr {$y / $::bucket}]
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
      for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by} {
        if {max(abs($bx - $cx), abs($by - $cy)) != $ring || ![dict exists $::buckets "$bx,$by"]} {
          continue
        }
        foreach name [dict get $::buckets "$bx,$by"] {
          lassign [dict get $::island_boxes $name] x1 y1 x2 y2
          set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $name]
          }
        }
      }
    }
    # a bucket further out lies at least (ring) buckets away
    if {$best ne {} && [lindex $best 0] <= $ring * $::bucket} {
      return $best
    }
  }
  return $best
}

# Region of a point, or a column channel
set regions [island_regions]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_level} {
    set box [$inst getBBox]
    lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel_width * $dbu)}] [$box yMax]]
  }
}
proc place_of {x y} {
  foreach box $::channels {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return channel
    }
  }
  dict for {region box} $::regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 * $::dbu && $x < $x2 * $::dbu && $y >= $y1 * $::dbu && $y < $y2 * $::dbu} {
      return $region
    }
  }
  return outside
}

# Largest distance from the top's own placed cells in each region
set farthest [dict create]
set counted [dict create]
set channel_cells {}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [dict exists $spare_insts $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [place_of $x $y]
  set nearest [nearest_island $x $y]
  if {$region eq "channel"} {
    lappend channel_cells [list $name [$master getName] [um $x] [um $y] [um [lindex $nearest 0]] [lindex $nearest 1]]
    continue
  }
  if {$region eq "outside"} {
    lappend outside $name
    continue
  }
  dict incr counted $region
  if {![dict exists $farthest $region] || [lindex $nearest 0] > [lindex [dict get $farthest $region] 0]} {
    dict set farthest $region [list [lindex $nearest 0] $name [lindex $nearest 1]]
  }
}
report "cells in regions" [expr {[llength $outside] == 0}] \
  "[llength $outside] placed cells in no region and no column channel [lrange $outside 0 2]"
dict for {region pitch} $spare_pitch {
  if {![dict exists $farthest $region]} {
    report "reach $region" 0 "no cell of the top in the $region region"
    continue
  }
  lassign [dict get $farthest $region] distance name island
  set reach [um $distance]
  report "reach $region" [expr {$reach <= $pitch}] \
    [format "%d cells, farthest %s at %.2f um from %s (pitch %.0f um)" [dict get $counted $region] $name $reach $island $pitch]
}
set channel_reach [expr {[llength $channel_cells] ? [tcl::mathfunc::max {*}[lmap cell $channel_cells {lindex $cell 4}]] : 0}]
puts [format "column channels: %d cells, farthest %.2f um from an island (not judged)" [llength $channel_cells] $channel_reach]

# The spare-cell table
set table [open $::env(SPARE_TABLE) w]
puts $table "# Spare-cell table of [file tail [file dirname $::env(SPARE_DEF)]] ([file tail $::env(SPARE_DEF)]), written by scripts/spare_check.tcl"
puts $table "# An island: its grid point and place (lower-left site of its bottom row) in um, the move from the"
puts $table "# grid point's own sites, and its cells with their masters and places. Each input of an island's"
puts $table "# cells is tied low by a TIELOx1 of the island; each flip-flop's CLK is on an ungated clk_pix leaf."
puts $table "# islands by region: $region_text; [llength $complete] complete; [llength $dropped] grid points dropped"
puts $table "# cells by kind: [join [lmap {kind count} $kinds_total {format "%s %d" $kind $count}] ", "]"
dict for {region pitch} $spare_pitch {
  if {[dict exists $farthest $region]} {
    lassign [dict get $farthest $region] distance name island
    puts $table [format "# reach %s: pitch %.0f um, %d cells of the top, farthest %.2f um (%s from %s)" $region $pitch \
      [dict get $counted $region] [um $distance] $name $island]
  }
}
puts $table ""
puts $table "# island region pitch_um grid_x grid_y place_x place_y moved_um cells"
dict for {name island} $islands {
  lassign [dict get $island grid] grid_x grid_y
  lassign [dict get $island place] place_x place_y
  puts $table [format "island %s %s %s %s %s %s %s %s %d" $name [dict get $island region] [dict get $island pitch] \
    $grid_x $grid_y $place_x $place_y [dict get $island moved] [llength [dict get $island cells]]]
  foreach cell [dict get $island cells] {
    if {[dict exists $spare_insts $cell]} {
      set inst [dict get $spare_insts $cell]
      lassign [$inst getLocation] x y
      puts $table [format "  %s %s %.3f %.3f" $cell [[$inst getMaster] getName] [um $x] [um $y]]
    }
  }
}
puts $table ""
puts $table "# grid points dropped, no free place within half a pitch: name region pitch_um grid_x grid_y"
foreach entry $dropped {
  puts $table "dropped [join $entry { }]"
}
puts $table ""
puts $table "# cells in the column channels (not judged): name master x y distance_um nearest_island"
foreach cell [lsort -index 0 $channel_cells] {
  puts $table [format "channel %s %s %.3f %.3f %.2f %s" {*}$cell]
}
close $table
puts "spare table: $::env(SPARE_TABLE)"
finish
