# Patch cones: copy, connect and sweep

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

# Return the first cell of a port's buffer chain: the pin buffer and any
# delay cell ahead of it, each the only load of the net before it
proc port_chain_head {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port"
  }
  set net [$bterm getNet]
  set head ""
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength $loads] + [llength [$net getBTerms]] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set head $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$head eq ""} {
    error "patch: port $port has no pin buffer"
  }
  return $head
}

# Move the buffer chain of each re-driven port onto the new gate's net, so
# that the port keeps its pin buffer and its hold delay
foreach line $cone_lines {
  lassign $line kind port
  if {$kind ne "drive"} {
    continue
  }
  set net [source_net [lrange $line 2 end]]
  if {$net eq ""} {
    error "patch: no net for port $port"
  }
  set head [port_chain_head $port]
  set iterm [$head findITerm A]
  lappend old_data_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  log_line $report "patch: port $port driven through [$head getName] from [$net getName]"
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

