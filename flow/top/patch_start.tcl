# Patch start: corners, parasitics, cones and net helpers

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file delete $report

# Name a cell or net as the database writes it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the database"
  }
  return $inst
}

# Note each cell's master and place, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Time the start on its own extraction
set spef [file join $build_root $patch_level patch_start.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_corners "patch start" $report

# Read the cones
set channel [open $cone_file]
set cone_lines {}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] ni {register cell connect drive}} {
    error "patch: unread line in $cone_file: $line"
  }
  lappend cone_lines $line
}
close $channel

# Hold the routes of every net as they are until the patch is made
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Return the net behind a port, past the buffer that the layout put at its pin
proc port_source {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Return the logic function of a cell, without its size and threshold
proc cell_function {master} {
  if {![regexp {^(.*?)x(p?[0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> function]} {
    return $master
  }
  return $function
}

# Return the net that a net repeats, past the buffers that layout added
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $driver] != 1 || ![string match BUF* [[[lindex $driver 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $driver 0] findITerm A] getNet]
  }
  error "patch: [$net getName] passes more than 64 buffers"
}

# Return every load of a net and of the buffers behind it
proc loads_behind {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

