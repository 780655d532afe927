# Patch places: first places of the new cells

# Return the clock net of the nearest register whose clock comes from the port
# through buffers alone, with no clock gate on the way
proc ungated_leaf {x y port} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    lappend best [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  foreach entry [lsort -integer -index 0 $best] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm CLK] getNet]
    set leaf $net
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] eq $port} {
          return [list $leaf $inst]
        }
        break
      }
      set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $driver] != 1 || ![regexp {^(BUF|INV)} [[[lindex $driver 0] getMaster] getName]]} {
        break
      }
      set net [[[lindex $driver 0] findITerm A] getNet]
    }
  }
  error "patch: no ungated leaf of $port"
}

# Give each new cell a first place: pins on existing cells and ports pull it,
# and cells joined only to new cells take the mean of their neighbours
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places [dict create]
foreach inst $added {
  dict set places $inst {}
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places $other_inst]} {
          set place [dict get $places $other_inst]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [pin_place $other]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
