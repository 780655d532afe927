# Placed design sanity check

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set failures 0

proc verdict {name passed detail} {
  puts [format "%-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

foreach file [list $def_file $sdc_file {*}$macro_lefs {*}$macro_libs] {
  if {![file readable $file]} {
    verdict file 0 "missing $file"
    exit 1
  }
}

# Read the layout
set flavours [netlist_flavours $def_file]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs $flavours] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_libs [cell_libs $flavours SS]
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# Record every object query of the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set quiet [expr {[lsearch -exact $args -quiet] >= 0}]
    set found [original_@COMMAND@ -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
    if {$found eq {} && !$quiet} {
      lappend ::unmatched "@COMMAND@ [lindex $args end]"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
verdict "constraint matches" [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# Count unconstrained endpoints
set report [file join [file dirname $def_file] flow_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
set unconstrained 0
set readable 1
if {[string trim $text] ne ""} {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    set unconstrained $count
  } else {
    set readable 0
  }
}
verdict "report read" $readable "check_setup report $report"
verdict "constrained endpoints" [expr {$readable && $unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Check every supply pin
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] unconnected [lrange $unconnected 0 4]"

# Check the macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "$name unplaced"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set two [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros" [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

puts "flow check: $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
