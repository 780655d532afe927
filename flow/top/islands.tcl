# Islands of spare cells for metal-only fixes (release 2.0)
#
# The floorplan calls build_islands once the macros, the tiles, the taps and
# the pins stand; the spare-cell check reads the regions from here too. Each
# island is a fixed group of regular-threshold cells that no
# function uses, each input tied low by a tie cell of the island, on a grid
# over the standard-cell regions outside the column channels (pitches in the
# settings). A grid point whose sites are taken moves to the nearest free
# legal place within half a pitch, or is dropped. The spare flip-flops' clock
# pins join clk_pix here, before the tree is built, so that each is a sink of
# the pixel tree. The floorplan writes the list of spare cells, which the scan
# stitching, the floorplan check and the spare-cell check read.

proc island_master {kind} {
  set master [[ord::get_db] findMaster "${kind}_ASAP7_75t_R"]
  if {$master eq "NULL"} {
    error "spare cell $kind is not in the regular-threshold library"
  }
  return $master
}

# Regions of the floorplan, in microns: name, box
proc island_regions {} {
  set tiles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_level} {
      lappend tiles [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
  set south [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
  set north [tcl::mathfunc::max {*}[lmap box $tiles {$box yMax}]]
  # the spine lies between the south row's north edge and the north row's south edge
  set spine_south [tcl::mathfunc::max {*}[lmap box $tiles {expr {[$box yMax] < $north ? [$box yMax] : [continue]}}]]
  set spine_north [tcl::mathfunc::min {*}[lmap box $tiles {expr {[$box yMin] > $south ? [$box yMin] : [continue]}}]]
  set core [$::block getCoreArea]
  set channel [expr {round($::channel_width * $::dbu)}]
  set array_east [expr {$east + $channel}]
  set um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $west $array_east $south $north \
    $spine_south $spine_north] {expr {double($value) / $::dbu}}]
  lassign $um core_west core_south core_east core_north west array_east south north spine_south spine_north
  return [list \
    west [list $core_west $core_south $west $core_north] \
    east [list $array_east $core_south $core_east $core_north] \
    spine [list $west $spine_south $array_east $spine_north] \
    north [list $west $north $array_east $core_north] \
    south [list $west $core_south $array_east $south]]
}

# Grid points over a box at most a pitch apart, spread evenly, so that every
# point of the box lies within half a pitch of one in each direction
proc grid_steps {from to pitch} {
  set count [expr {max(1, int(ceil(($to - $from) / $pitch - 1e-6)))}]
  set step [expr {($to - $from) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$from + ($index + 0.5) * $step}]
  }
  return $points
}

# The island's cells, grouped behind the tie that holds their inputs low,
# with at most spare_tie_fanout inputs a tie
proc island_groups {} {
  set cells {}
  foreach {kind count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind [expr {$count > 1 ? "${kind}_$index" : $kind}]]
    }
  }
  set groups {}
  set group {}
  set inputs 0
  foreach cell $cells {
    set master [island_master [lindex $cell 0]]
    set count [llength [island_inputs $master]]
    if {$inputs + $count > $::spare_tie_fanout} {
      lappend groups $group
      set group {}
      set inputs 0
    }
    lappend group $cell
    incr inputs $count
  }
  lappend groups $group
  if {[llength $groups] != $::spare_ties} {
    error "an island's [llength $cells] cells need [llength $groups] ties, the plan has $::spare_ties"
  }
  return $groups
}

# Input signal pins of a master, the clock aside
proc island_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Lay the groups, each behind its tie, into rows of about equal width
proc island_rows {groups} {
  set widths {}
  set total 0
  set tie_width [[island_master $::spare_tie] getWidth]
  foreach group $groups {
    set width $tie_width
    foreach cell $group {
      incr width [[island_master [lindex $cell 0]] getWidth]
    }
    lappend widths $width
    incr total $width
  }
  set target [expr {double($total) / $::spare_rows}]
  set rows {}
  set row {}
  set row_width 0
  foreach group $groups width $widths {
    if {$row ne {} && $row_width + $width / 2.0 > $target && [llength $rows] < $::spare_rows - 1} {
      lappend rows [list $row_width $row]
      set row {}
      set row_width 0
    }
    lappend row $group
    incr row_width $width
  }
  lappend rows [list $row_width $row]
  return $rows
}

# Taken spans of every row of sites: taps and end caps, other fixed cells and
# blockages, by the row's lower edge
proc row_spans {} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  set height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$::block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    dict for {y spans} $rows {
      if {[$box yMax] > $y && [$box yMin] < $y + $height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken $height]
}

# Whether the span from x to x + width on the row at y is all free sites
proc span_free {y x width} {
  set fits 0
  foreach segment [expr {[dict exists $::island_rows $y] ? [dict get $::island_rows $y] : {}}] {
    lassign $segment from to
    if {$x >= $from && $x + $width <= $to} {
      set fits 1
    }
  }
  if {!$fits} {
    return 0
  }
  foreach span [expr {[dict exists $::island_taken $y] ? [dict get $::island_taken $y] : {}}] {
    lassign $span from to
    if {$x < $to && $x + $width > $from} {
      return 0
    }
  }
  return 1
}

# Find the nearest free place for an island around a point, within a reach,
# as the distance from the point, the lower-left site of its bottom row and
# the move from the grid point's own sites, or {} if there is none
proc island_place {x y widths reach} {
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set height $::island_height
  set core [$::block getCoreArea]
  set width [tcl::mathfunc::max {*}$widths]
  set centre_x [expr {round($x * $::dbu) - $width / 2}]
  set centre_y [expr {round($y * $::dbu) - [llength $widths] * $height / 2}]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set base_x [expr {$origin_x + round(double($centre_x - $origin_x) / $site) * $site}]
  set base_y [expr {$origin_y + round(double($centre_y - $origin_y) / $height) * $height}]
  set limit [expr {round($reach * $::dbu)}]
  set best {}
  set rows_out [expr {$limit / $height + 1}]
  set sites_out [expr {$limit / $site + 1}]
  for {set dy [expr {-$rows_out}]} {$dy <= $rows_out} {incr dy} {
    set row_y [expr {$base_y + $dy * $height}]
    set off_y [expr {abs($row_y - $centre_y)}]
    if {$off_y > $limit} {
      continue
    }
    for {set dx [expr {-$sites_out}]} {$dx <= $sites_out} {incr dx} {
      set row_x [expr {$base_x + $dx * $site}]
      set distance [expr {abs($row_x - $centre_x) + $off_y}]
      if {$distance > $limit || ($best ne {} && $distance >= [lindex $best 0])} {
        continue
      }
      set free 1
      set index 0
      foreach row_width $widths {
        if {![span_free [expr {$row_y + $index * $height}] $row_x $row_width]} {
          set free 0
          break
        }
        incr index
      }
      if {$free} {
        set best [list $distance $row_x $row_y [expr {abs($row_x - $base_x) + abs($row_y - $base_y)}]]
      }
    }
  }
  return $best
}

# Make one cell of an island, fixed at a place, in the row's orientation
proc island_cell {name kind x y} {
  set master [island_master $kind]
  set inst [odb::dbInst_create $::block $master $name]
  set orient NONE
  foreach segment [dict get $::island_rows $y] {
    lassign $segment from to row_orient
    if {$x >= $from && $x < $to} {
      set orient $row_orient
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::island_taken $y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Build one island at a place and return its cells' names
proc build_island {prefix rows x y clock_net} {
  set names {}
  set index 0
  set row_index 0
  foreach row $rows {
    lassign $row row_width groups
    set row_y [expr {$y + $row_index * $::island_height}]
    set cell_x $x
    foreach group $groups {
      set tie [island_cell "${prefix}_${::spare_tie}_$index" $::spare_tie $cell_x $row_y]
      set tie_net [odb::dbNet_create $::block "${prefix}_tie_$index"]
      [$tie findITerm L] connect $tie_net
      lappend names [$tie getName]
      incr cell_x [[$tie getMaster] getWidth]
      foreach cell $group {
        lassign $cell kind suffix
        set inst [island_cell "${prefix}_$suffix" $kind $cell_x $row_y]
        foreach pin [island_inputs [$inst getMaster]] {
          [$inst findITerm $pin] connect $tie_net
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          $clock connect $clock_net
        }
        lappend names [$inst getName]
        incr cell_x [[$inst getMaster] getWidth]
      }
      incr index
    }
    incr row_index
  }
  return $names
}

# Build the islands, write the list of spare cells and fix the cells
proc build_islands {} {
  set island_groups [island_groups]
  set island_layout [island_rows $island_groups]
  set island_widths [lmap row $island_layout {lindex $row 0}]
  lassign [row_spans] ::island_rows ::island_taken ::island_height
  set clock_net [[$::block findBTerm $::clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "the clock port $::clock_port has no net"
  }

  set spare_channel [open $::spare_list w]
  puts $spare_channel "# Spare cells of $::level, written by the floorplan (flow/top/islands.tcl)"
  puts $spare_channel "# island <name> <region> <pitch um> <grid x um> <grid y um> <place x um> <place y um> <moved um>"
  puts $spare_channel "# dropped <name> <region> <pitch um> <grid x um> <grid y um>"
  puts $spare_channel "# cell <name> <master> <island>"
  set built 0
  set moved 0
  set dropped 0
  set cells 0
  dict for {region box} [island_regions] {
    set pitch [dict get $::spare_pitch $region]
    lassign $box west south east north
    set row 0
    foreach y [grid_steps $south $north $pitch] {
      set column 0
      foreach x [grid_steps $west $east $pitch] {
        set name [format "spare_%s_%d_%d" $region $row $column]
        set place [island_place $x $y $island_widths [expr {$pitch / 2}]]
        if {$place eq {}} {
          puts $spare_channel [format "dropped %s %s %.1f %.3f %.3f" $name $region $pitch $x $y]
          incr dropped
        } else {
          lassign $place distance place_x place_y move
          set names [build_island $name $island_layout $place_x $place_y $clock_net]
          puts $spare_channel [format "island %s %s %.1f %.3f %.3f %.3f %.3f %.3f" $name $region $pitch $x $y \
            [expr {double($place_x) / $::dbu}] [expr {double($place_y) / $::dbu}] [expr {double($move) / $::dbu}]]
          foreach cell $names {
            puts $spare_channel "cell $cell [[[$::block findInst $cell] getMaster] getName] $name"
          }
          incr built
          incr cells [llength $names]
          if {$move > 0} {
            incr moved
          }
        }
        incr column
      }
      incr row
    }
  }
  close $spare_channel

  # Fix the islands and keep repair, buffer removal and resizing off them. The
  # flip-flops stay free of dont_touch until the tree is built, because the tree
  # builder stops on a dont_touch sink (ODB-0370); the clock tree stage sets it.
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spare islands: $built built ($moved moved off their grid point), $dropped dropped, $cells cells, list in $::spare_list"
}
