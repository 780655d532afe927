# Saturation flag: functional patch of the routed top

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

# The patch reads release 1.0's routed top after its timing ECO and before fill,
# and writes its own stages under a level of its own
set patch_level margaret_mfnr_saturated
set cone_file [file join $build_root $patch_level cones.txt]
set report [file join $build_root $patch_level patch_timing.rpt]
set flavour R
set scan_flop SDFHx1_ASAP7_75t_R
set scan_inverter INVx1_ASAP7_75t_R
# Cells of the patch stay within this distance of their first place
set patch_displacement {40 10}
set sync_neighbour {u_sync_ack.first_stage$_DFF_P_}

set ::clock_tree_built 1
open_corners eco $::env(SDC)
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
  if {[lindex $line 0] ni {register cell connect}} {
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

# Read the cones into masters and connections
set registers {}
set cone_masters [dict create]
set cone_pins [dict create]
foreach line $cone_lines {
  lassign $line kind name master
  switch -- $kind {
    register { lappend registers $name }
    cell { dict set cone_masters $name $master }
    connect { dict lappend cone_pins $name [lrange $line 2 end] }
  }
}

# Add the new registers as scan flops
set added {}
set new_registers {}
set changed_registers {}
foreach line $cone_lines {
  lassign $line kind name master
  if {$kind ne "register"} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  if {$inst ne "NULL"} {
    lappend changed_registers $inst
    continue
  }
  if {![string match DFFHQN* $master]} {
    error "patch: register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [find_master $scan_flop] [db_name $name]]
  lappend new_registers $inst
  lappend added $inst
}

# Return the database net of a cone's source, or "" while it is not known
proc source_net {source} {
  lassign $source kind name pin
  switch -- $kind {
    pin { return [output_net [ord::get_db_block] [find_inst $name] $pin] }
    port { return [port_source $name] }
    net { return [expr {[dict exists $::inner $name] ? [dict get $::inner $name] : ""}] }
  }
  error "patch: unread source $source"
}

# Take each gate of the cones whose function and inputs a gate of the
# database already has, and copy the rest
# The unchanged logic of a cone then stays where it is, so that only the
# gates that the change needs are added.
set ::inner [dict create]
set reused [dict create]
set copied {}
set pending [dict keys $cone_masters]
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    set master [dict get $cone_masters $name]
    set inputs {}
    set output ""
    set ready 1
    set fed_by_copy 0
    foreach connection [dict get $cone_pins $name] {
      lassign $connection pin kind source_name
      set mterm [[find_master $master] findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output $source_name
        continue
      }
      if {$kind eq "net" && [lsearch -exact $copied $source_name] >= 0} {
        set fed_by_copy 1
        continue
      }
      set net [source_net [lrange $connection 1 end]]
      if {$net eq ""} {
        set ready 0
        continue
      }
      dict set inputs $pin [root_net $net]
    }
    if {!$fed_by_copy && !$ready} {
      lappend waiting $name
      continue
    }
    set match ""
    if {!$fed_by_copy && [dict size $inputs]} {
      set function [cell_function $master]
      set first [lindex [dict values $inputs] 0]
      foreach candidate [lsort -unique [loads_behind $first]] {
        if {[cell_function [[$candidate getMaster] getName]] ne $function} {
          continue
        }
        set same 1
        dict for {pin net} $inputs {
          set iterm [$candidate findITerm $pin]
          if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [root_net [$iterm getNet]] ne $net} {
            set same 0
            break
          }
        }
        if {$same} {
          set match $candidate
          break
        }
      }
    }
    if {$match ne ""} {
      set out [lmap iterm [$match getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
      dict set ::inner $output [lindex $out 0]
      dict set reused $name [$match getName]
    } else {
      lappend copied $output
      set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
      if {$inst eq "NULL"} {
        error "patch: cannot add $name, a $master"
      }
      lappend added $inst
      dict set ::inner $output [odb::dbNet_create $block $output]
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    error "patch: [llength $waiting] gates of the cones wait on each other"
  }
  set pending $waiting
}
log_line $report "patch: [llength $new_registers] registers and [expr {[llength $added] - [llength $new_registers]}] gates added, [dict size $reused] gates of the cones found in place, [llength $changed_registers] registers changed"

# Connect the added gates and the registers
set old_data_nets {}
set touched [dict create]
foreach name [concat [lmap inst $added {$inst getName}] [lmap name $registers {db_name $name}]] {
  set plain [string map {\\ {}} $name]
  if {![dict exists $cone_pins $plain]} {
    continue
  }
  set inst [$block findInst $name]
  foreach connection [dict get $cone_pins $plain] {
    lassign $connection pin
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $name has no pin $pin"
    }
    set net [source_net [lrange $connection 1 end]]
    if {$net eq ""} {
      error "patch: no net for $name/$pin"
    }
    if {[$iterm getNet] eq $net} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend old_data_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Sweep the gates that only the old cones fed
set removed {}
set queue [lmap net $old_data_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [dict exists $touched [$net getName]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [is_register $driver] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
log_line $report "patch: [llength $removed] gates swept that fed only the old cones"
set channel [open [file join $build_root $patch_level removed_cells.txt] w]
puts $channel [join [lsort $removed] "\n"]
close $channel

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
# Keep the synchronizer beside the register block's other synchronizers
set beside [find_inst $sync_neighbour]
foreach inst $added {
  if {[string match u_sync_saturated* [$inst getName]]} {
    dict set places $inst [$beside getLocation]
  }
}
foreach inst $added {
  set place [dict get $places $inst]
  if {$place eq {}} {
    error "patch: [$inst getName] has no connection to place it by"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Clock the new registers from ungated leaves near them
foreach inst $new_registers {
  lassign [dict get $places $inst] x y
  set port [expr {[string match u_sync_saturated* [$inst getName]] ? "apb_clk" : "clk_pix"}]
  lassign [ungated_leaf $x $y $port] leaf neighbour
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set touched [$leaf getName] $leaf
  dict set touched [[$neighbour findITerm SE] getNet] [[$neighbour findITerm SE] getNet]
  log_line $report "patch: [$inst getName] on leaf [$leaf getName] of $port, beside [$neighbour getName]"
}

# Scan
# The flag goes into the pixel-clock part of the chain whose register-clock
# part lies nearest the synchronizer, and the two synchronizer stages go at the
# end of that part, ahead of its lockup latch. An inverter after the flag
# keeps the chain's polarity, since each of the three new stages inverts.
proc new_register {pattern} {
  foreach inst $::new_registers {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set flag [new_register u_saturation.*]
set sync_first [new_register u_sync_saturated.first_stage*]
set sync_last [new_register u_sync_saturated.sync_out*]
if {$flag eq "" || $sync_first eq "" || $sync_last eq ""} {
  error "patch: expected the flag and two synchronizer stages among the new registers"
}

set chains {}
set channel [open [file join $build_root $level scan_chains.txt]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> index count]} {
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    lset chains end [concat [lindex $chains end] [list [string trim $line]]]
  }
}
close $channel

lassign [dict get $places $sync_first] sync_x sync_y
set best {}
set index 0
foreach chain $chains {
  foreach name $chain {
    set inst [$block findInst $name]
    if {[clock_port_of $inst] eq "apb_clk"} {
      lassign [$inst getLocation] x y
      lappend best [list [expr {abs($x - $sync_x) + abs($y - $sync_y)}] $index]
    }
  }
  incr index
}
set chain_index [lindex [lsort -integer -index 0 $best] 0 1]
set chain [lindex $chains $chain_index]

# the lockup latch that ends the register-clock part
set last_apb [lindex [lmap name $chain {expr {[clock_port_of [$block findInst $name]] eq "apb_clk" ? $name : [continue]}}] end]
set lockup [$block findInst scan_top_end_${chain_index}_lockup1]
if {$lockup eq "NULL"} {
  error "patch: chain $chain_index has no lockup latch scan_top_end_${chain_index}_lockup1"
}
set lockup_input [$lockup findITerm D]
set chain_net [$lockup_input getNet]
$lockup_input disconnect
[$sync_first findITerm SI] connect $chain_net
[$sync_last findITerm SI] connect [output_net $block $sync_first QN]
$lockup_input connect [output_net $block $sync_last QN]
foreach net [list $chain_net [output_net $block $sync_first QN] [output_net $block $sync_last QN]] {
  dict set touched [$net getName] $net
}

# the pixel-clock stage nearest the flag, with a pixel-clock stage ahead of it
lassign [dict get $places $flag] flag_x flag_y
set best {}
foreach previous [lrange $chain 0 end-1] name [lrange $chain 1 end] {
  set inst [$block findInst $name]
  if {[clock_port_of $inst] ne "clk_pix" || [clock_port_of [$block findInst $previous]] ne "clk_pix"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend best [list [expr {abs($x - $flag_x) + abs($y - $flag_y)}] $name]
}
set next_name [lindex [lsort -integer -index 0 $best] 0 1]
set next_input [[$block findInst $next_name] findITerm SI]
set chain_net [$next_input getNet]
$next_input disconnect
[$flag findITerm SI] connect $chain_net
set inverter [odb::dbInst_create $block [find_master $scan_inverter] sat_scan_inverter]
[$inverter findITerm A] connect [output_net $block $flag QN]
set inverter_net [odb::dbNet_create $block sat_scan_inverter_y]
[$inverter findITerm Y] connect $inverter_net
$next_input connect $inverter_net
$inverter setLocation $flag_x $flag_y
$inverter setPlacementStatus PLACED
lappend added $inverter
foreach net [list $chain_net [output_net $block $flag QN] $inverter_net] {
  dict set touched [$net getName] $net
}
log_line $report "patch: scan chain $chain_index takes [$flag getName] ahead of $next_name, and both synchronizer stages after $last_apb"

# Write the chains with the new stages
set index 0
set channel [open [file join $build_root $patch_level scan_chains.txt] w]
foreach chain $chains {
  if {$index == $chain_index} {
    set at [lsearch -exact $chain $last_apb]
    set chain [linsert $chain [expr {$at + 1}] [$sync_first getName] [$sync_last getName]]
    set at [lsearch -exact $chain $next_name]
    set chain [linsert $chain $at [$flag getName]]
  }
  puts $channel "chain $index [llength $chain]"
  foreach name $chain {
    puts $channel "  $name"
  }
  incr index
}
close $channel

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Legalize the new cells in free sites, with every start cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement $patch_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  if {![dict exists $places $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [dict get $places $inst] first_x first_y
  if {abs($x - $first_x) + abs($y - $first_y) > 20 * $dbu} {
    puts [format "patch: %s placed %.1f um from its first place" [$inst getName] \
      [expr {double(abs($x - $first_x) + abs($y - $first_y)) / $dbu}]]
  }
}

# Estimate the new wires before routing
estimate_parasitics -placement
report_corners "patch placed" $report

# Route the new and changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_line $report "patch: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $build_root $patch_level patch_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
log_line $report "patch drc violations: [count_violations $drc_report]"

# Time the patched top on its own extraction
set spef [file join $build_root $patch_level patch.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_corners "patch routed" $report
foreach inst [concat $new_registers $changed_registers] {
  set data_pin [get_pins [$inst getName]/D]
  set clock_pin [get_pins [$inst getName]/CLK]
  log_line $report [format "patch: %s setup %.1f ps, hold %.1f ps, clock at %.1f ps (SS)" [$inst getName] \
    [get_property $data_pin slack_max] [get_property $data_pin slack_min] [pin_latency $clock_pin SS]]
}

# List the nets that the patch routed again
set channel [open [file join $build_root $patch_level patch_nets.txt] w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

save_stage $patch_level patch
