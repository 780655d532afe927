# Scan insertion

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the libraries"
  }
  return $master
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Spare flip-flops, which stay off the chains until a fix uses them, from the
# level's list of spare cells (lines "cell NAME MASTER ISLAND")
set ::scan_spares [dict create]
proc read_spare_list {filename} {
  set channel [open $filename]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "cell"} {
      dict set ::scan_spares [lindex $line 1] 1
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no spare cell in $filename"
  }
  puts "spare cells: $count in $filename, kept off the scan swap and the chains"
}

proc is_spare {inst} {
  return [dict exists $::scan_spares [$inst getName]]
}

# Rebuild every DFFHQ flop as its scan twin under the same name. SDFH has
# only QN, so a flop with Q gets an inverter that restores Q for its loads.
proc swap_scan_flops {block enable_port exclude} {
  set enable_pin [$block findBTerm $enable_port]
  set enable [$enable_pin getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $enable_pin connect $enable
  }

  set swapped 0
  set inverted 0
  set excluded 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_(SL|R|L)$} [[$inst getMaster] getName] -> has_qn drive flavour]
        || [is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr excluded
      continue
    }
    set scan_flop [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$flavour] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      if {$pin eq "Q"} {
        set inverted_net [odb::dbNet_create $block "${name}__qn"]
        set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$flavour] "${name}__qinv"]
        [$scan_flop findITerm QN] connect $inverted_net
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $net
        incr inverted
      } else {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "swapped $swapped flops to scan flops ($inverted with an output inverter), left $excluded synchronizer flops"
}

# Chain stitching

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut the flops into equal strips from west to east
proc partition_flops {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set strips {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

# Run up the west half of a strip and back down the east half, so that both
# ends of the chain lie at the south edge
proc order_strip {strip} {
  set sorted [lsort -integer -index 1 $strip]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
  set chain {}
  foreach entry [concat $west $east] {
    lappend chain [lindex $entry 0]
  }
  return $chain
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Free an output port from the tie cell that synthesis left on it
proc release_port {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        $iterm disconnect
        set loads 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $inst
        }
      } else {
        error "[$net getName] is already driven by [$inst getName]"
      }
    }
  }
}

proc scan_flop_places {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
      lappend flops [concat $inst [inst_centre $inst]]
    }
  }
  return $flops
}

# Return the clock port that reaches a register through clock gates and buffers
proc clock_port_of {inst} {
  if {![dict exists $::clock_port_cache $inst]} {
    dict set ::clock_port_cache $inst [clock_port_of_pin [$inst findITerm CLK]]
  }
  return [dict get $::clock_port_cache $inst]
}
set ::clock_port_cache [dict create]

# Return the clock port that reaches a clock pin, such as a block's
proc clock_port_of_pin {pin} {
  set inst [$pin getInst]
  set net [$pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock net"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$inst getName] comes from [$driver getName] ($master)"
    }
  }
  error "clock of [$inst getName] passes more than 32 cells"
}

# Group a strip's flops by clock, those of the end clock first and each group
# in the order given, so that the chain changes clock as few times as it can.
# The end clock's flops lie around the strip, so the scan input stays near them.
proc order_by_clock {chain end_clock} {
  set groups [dict create]
  foreach inst $chain {
    dict lappend groups [clock_port_of $inst] $inst
  }
  set ordered {}
  if {[dict exists $groups $end_clock]} {
    lappend ordered {*}[dict get $groups $end_clock]
  }
  foreach clock [lsort [dict keys $groups]] {
    if {$clock ne $end_clock} {
      lappend ordered {*}[dict get $groups $clock]
    }
  }
  return $ordered
}

# Chain flops from a start net to an end net. Every SDFH stage inverts, so a
# chain of odd length ends on an inverter to pass its input unchanged.
# Given the clock of what follows the chain, a lockup latch (open while its
# clock is low) follows each flop whose next stage has another clock, so that
# the next stage sees the new bit only half a scan period after it is launched,
# whatever the skew between the two clock trees.
proc stitch_chain {block chain start_net end_net name first_stage_pattern flavour {end_clock ""}} {
  # Keep a synchronizer's first stage off the end of the chain
  if {[string match $first_stage_pattern [[lindex $chain end] getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set previous $start_net
  set lockups 0
  set count [llength $chain]
  for {set position 0} {$position < $count} {incr position} {
    set inst [lindex $chain $position]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst QN]
    if {$end_clock eq ""} {
      continue
    }
    set clock [clock_port_of $inst]
    if {$position + 1 < $count} {
      set next_clock [clock_port_of [lindex $chain [expr {$position + 1}]]]
    } else {
      set next_clock $end_clock
    }
    if {$clock ne $next_clock} {
      set latch_name ${name}_lockup$lockups
      set latch [odb::dbInst_create $block [find_master DLLx1_ASAP7_75t_$flavour] $latch_name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $previous
      set location [$inst getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      puts "$latch_name: lockup latch on $clock from [$inst getName] to a stage on $next_clock"
      incr lockups
    }
  }

  # Drive the end net, restoring the polarity of an odd chain
  set end_cell [expr {[llength $chain] % 2 ? "INVx2" : "BUFx2"}]
  set driver [odb::dbInst_create $block [find_master ${end_cell}_ASAP7_75t_$flavour] $name]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $end_net
  set location [[lindex $chain end] getLocation]
  $driver setLocation [lindex $location 0] [lindex $location 1]
  $driver setPlacementStatus PLACED
  return $chain
}

# Stitch the flops of a block into chains from its scan inputs to its scan outputs
proc stitch_scan_chains {block count in_port out_port first_stage_pattern flavour} {
  set chains {}
  set index 0
  foreach strip [partition_flops [scan_flop_places $block] $count] {
    set out_net [port_net $block "$out_port\[$index\]"]
    release_port $out_net
    set chain [stitch_chain $block [order_strip $strip] [port_net $block "$in_port\[$index\]"] $out_net \
      scan_end_$index $first_stage_pattern $flavour]
    puts "scan chain $index: [llength $chain] flops"
    lappend chains $chain
    incr index
  }
  # connect the supplies of the cells added at the chain ends
  global_connect
  return $chains
}

# Follow a net through the buffers that placement put on it to the block pins it feeds
proc block_pins_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend pins {*}[block_pins_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# Follow a scan input's net to the block pin that it feeds, and return that
# pin with the pin to cut: the block pin itself, or the input of the gate
# that holds the block's scan input low outside shift
proc scan_head_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list $iterm $iterm]
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set found [scan_head_behind [$output getNet]]
    if {$found ne {}} {
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        return $found
      }
      return [list [lindex $found 0] $iterm]
    }
  }
  return {}
}

# Put the flops of a top in front of the block chains that its scan inputs
# already feed. Each input is cut from its block pin and passes a strip of
# flops first, and the strips go to the chains in the order of their blocks
# from west to east.
proc stitch_top_chains {block count in_port first_stage_pattern flavour} {
  set entries {}
  for {set index 0} {$index < $count} {incr index} {
    set in_net [port_net $block "$in_port\[$index\]"]
    set pins [block_pins_behind $in_net]
    set head [scan_head_behind $in_net]
    if {[llength $pins] > 1 || $head eq {}} {
      error "$in_port\[$index\] feeds [llength $pins] block pins directly and [llength $head] behind a gate, expected one"
    }
    lassign $head pin cut
    lappend entries [list $index [lindex [inst_centre [$pin getInst]] 0] $pin $cut]
  }
  set chains {}
  foreach entry [lsort -integer -index 1 $entries] strip [partition_flops [scan_flop_places $block] $count] {
    lassign $entry index x pin cut
    set in_net [$cut getNet]
    $cut disconnect
    set end_net [odb::dbNet_create $block "scan_top_$index"]
    $cut connect $end_net
    set end_clock [clock_port_of_pin [[$pin getInst] findITerm $::block_clock_pin]]
    set chain [stitch_chain $block [order_by_clock [order_strip $strip] $end_clock] $in_net $end_net \
      scan_top_end_$index $first_stage_pattern $flavour $end_clock]
    puts "scan chain $index: [llength $chain] top flops ahead of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    dict set chains $index $chain
  }
  # Return the chains in the order of their scan inputs, not of their places
  return [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index}]
}

proc write_scan_chains {chains filename} {
  set channel [open $filename w]
  set index 0
  foreach chain $chains {
    puts $channel "chain $index [llength $chain]"
    foreach inst $chain {
      puts $channel "  [$inst getName]"
    }
    incr index
  }
  close $channel
}
