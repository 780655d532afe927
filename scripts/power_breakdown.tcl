# Power of a routed top by cell, at the typical corner, for the breakdown and
# the power recovery records
#
# Environment:
#   POWER_ODB       routed database of the top
#   POWER_SPEF      its extracted parasitics (typical)
#   POWER_SDC       constraints of the mode: the functional ones for workload
#                   and idle, the shift ones (clocks at 100 MHz) for shift
#   POWER_LIBS      typical Liberty of the macros, space separated
#   POWER_ACTIVITY  the workload's activity: pin, transition density per second
#                   and duty, one pin a line (scripts/power_activity.py writes it
#                   from the sign-off's workload run)
#   POWER_MODE      workload: that activity as it stands
#                   idle: the clocks run and the data holds still. A pin on a
#                   clock net keeps its workload density where that is its
#                   clock's full rate, and stops where a clock gate had slowed
#                   it; every other pin stops, with its workload duty
#                   shift: every clock at 100 MHz, with its gates open, and
#                   every other pin toggling with probability 0.5 each cycle,
#                   scan_en and test_mode held
#   POWER_OUT       table written: instance, cell, group, hierarchy, output
#                   net, internal, switching and leakage power in W
# Activity is pinned on every pin that the workload run saw, so nothing is
# propagated from defaults.

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {POWER_ODB POWER_SPEF POWER_SDC POWER_LIBS POWER_ACTIVITY POWER_MODE POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "power: $name is not set"
  }
}
set mode $::env(POWER_MODE)
if {$mode ni {workload idle shift}} {
  error "power: unknown mode $mode"
}

foreach lib [cell_libs {L R SL} TT] {
  read_liberty $lib
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
# Times in ns from here: densities are written per ns
set_cmd_units -time ns
set block [ord::get_db_block]

# Full transition rate of each clock, per second
set clock_rates {}
foreach clock [all_clocks] {
  lappend clock_rates [expr {2.0 / ([get_property $clock period] * 1e-9)}]
}
set shift_clock_rate [expr {2.0 / 10e-9}]
set shift_data_rate [expr {0.5 / 10e-9}]

set channel [open $::env(POWER_ACTIVITY)]
set activity [dict create]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "power: unread activity line: $line"
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $channel
if {[dict size $activity] == 0} {
  error "power: no activity in $::env(POWER_ACTIVITY)"
}

proc is_clock_rate {rate} {
  foreach full $::clock_rates {
    if {abs($rate - $full) <= 0.005 * $full} {
      return 1
    }
  }
  return 0
}

# Return the density and duty of a pin in this mode
proc mode_activity {name rate duty on_clock held} {
  switch $::mode {
    workload { return [list $rate $duty] }
    idle {
      if {$on_clock && [is_clock_rate $rate]} {
        return [list $rate $duty]
      }
      return [list 0.0 $duty]
    }
    shift {
      if {$held} {
        return [list 0.0 $duty]
      }
      if {$on_clock} {
        return [list $::shift_clock_rate 0.5]
      }
      return [list $::shift_data_rate 0.5]
    }
  }
}

# Pins on clock nets, and pins on the nets of scan_en and test_mode and their
# buffer and inverter trees, by the activity's names
proc pin_key {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
}
set clock_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_pins [pin_key $iterm] 1
    }
  }
}
set held_ports {scan_en test_mode}
set held_pins [dict create]
set queue {}
foreach port $held_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "power: no port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    dict set held_pins [pin_key $iterm] 1
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
puts "power: [dict size $clock_pins] pins on clock nets, [dict size $held_pins] on the held test nets"

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] rate duty
  lassign [mode_activity $name $rate $duty [dict exists $clock_pins $name] [dict exists $held_pins $name]] rate duty
  set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
  incr annotated
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] rate duty
  set on_clock [expr {$name in {clk_pix apb_clk}}]
  lassign [mode_activity $name $rate $duty $on_clock [expr {$name in $held_ports}]] rate duty
  set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  incr annotated
}
puts "power: $mode, $annotated pins and ports annotated of [dict size $activity] in the activity"

# Return the hierarchy group of a cell by its name
proc hierarchy_of {name} {
  foreach {pattern group} {
    u_feed_*                feeders
    u_scheduler*            {replay write and schedule}
    u_replay_*              {register file wrappers: write enables and ties}
    u_coarse_line*          {register file wrappers: write enables and ties}
    u_ola_acc*              {register file wrappers: write enables and ties}
    u_broadcast_source*     {replay read and broadcast}
    u_reset_pipe*           {spine registers: reset pipeline}
    u_rst_*                 {reset synchronizers}
    u_sync_*                {settings handshake synchronizers}
    u_column_hop*           {column hops}
    u_return_hop*           {return hops}
    u_tile*                 tiles
    u_settings*             {settings copies}
    u_backend.u_drain*      output
    u_backend*              {back end}
    u_apb*                  {APB block}
    *port_buffer*           {port buffers and port hold cells}
    port_hold*              {port buffers and port hold cells}
    clk*                    {top level: clock tree}
    long_drive*             {top level: floorplan repeaters}
    channel_repeat*         {top level: floorplan repeaters}
    long_repeat*            {top level: floorplan repeaters}
    column_buffer*          {top level: floorplan repeaters}
    load_slew*              {top level: repair buffers}
    rebuffer*               {top level: repair buffers}
    fanout*                 {top level: repair buffers}
    max_length*             {top level: repair buffers}
    unbuffer_restore*       {top level: repair buffers}
    hold*                   {top level: hold cells}
    spare_*                 {top level: spare cells}
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return {top level: other cells}
}

# Return the functional group of a cell
proc group_of {inst name master clock_driver} {
  if {[$master isBlock]} {
    if {[string match fakeregfile* [$master getName]]} {
      return {register files}
    }
    return tiles
  }
  set cell [$master getName]
  if {[string match spare_* $name]} {
    return {spare cells}
  }
  if {$clock_driver || [string match ICG* $cell]} {
    return {clock network}
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
    return registers
  }
  if {[string match hold* $name] || [string match port_hold* $name]} {
    return {hold cells}
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    return {buffers and repeaters}
  }
  return combinational
}

set channel [open $::env(POWER_OUT) w]
puts $channel "instance\tcell\tgroup\thierarchy\tnet\tinternal_w\tswitching_w\tleakage_w"
set priced 0
foreach sta_inst [get_cells *] {
  set inst [$block findInst [get_full_name $sta_inst]]
  if {$inst eq "NULL"} {
    error "power: [get_full_name $sta_inst] is not in the database"
  }
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set clock_driver 0
  set net_name {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set net_name [string map {\\ {}} [$net getName]]
      if {[$net getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
  }
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage
  puts $channel [join [list $name $cell [group_of $inst $name $master $clock_driver] [hierarchy_of $name] \
    $net_name $internal $switching $leakage] \t]
  incr priced
}
close $channel
puts "power: $priced cells priced, table $::env(POWER_OUT)"
