# Power recovery, stage 2: removal of the buffers that timing repair added and
# that no slew, load or hold limit needs
#
# Candidates are the buffers that repair put in at placement and after the
# tree (load_slew, rebuffer, fanout and max_length), whose driver is a cell,
# whose merged net keeps at most the broadcast rule's 24 loads and spans at
# most the reach below. The floorplan's own repeaters (long_drive,
# channel_repeat, long_repeat, column_buffer), the port buffers, the hold and
# port hold cells, the clock network and the cells between the registers and
# the output ports stay. All candidates are removed at once and the top is
# routed and extracted; a buffer whose merged net then breaks a slew or load
# limit, or has less than the margins of setup slack at SS or hold slack at FF
# (in function, and in shift with scan_en held high),
# is put back where it stood, with its master, and the top is routed again.

source [file join [file dirname [info script]] low_power.tcl]

set unbuffer_pattern {^(load_slew|rebuffer|fanout|max_length)[0-9]+$}
set unbuffer_max_loads 24
# Longest side of a merged net's box, in um
set unbuffer_reach 60.0
set unbuffer_setup_margin 40.0
set unbuffer_hold_margin 10.0
# A candidate has this much more setup slack at its output, at the start, than
# the margin: removing a buffer takes its delay off but slows its driver
set unbuffer_setup_reserve 40.0

lp_open $lp_level resize
log_line $report "unbuffer: [lp_hold_kept] cells held, and [lp_hold_output_cones] more between the registers and the output ports"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {double(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $::dbu}]
}

# Choose the candidates, and note each one's master, place and loads
set candidates [dict create]
set claimed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $unbuffer_pattern $name] || [$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set driver [driver_of $in_net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [llength [$out_net getBTerms]]} {
    continue
  }
  # One buffer a net at a time, so that merged nets stay as judged
  if {[dict exists $claimed [$in_net getName]] || [dict exists $claimed [$out_net getName]]} {
    continue
  }
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set others [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $inst ? $iterm : [continue]}}]
  if {[llength $loads] + [llength $others] > $unbuffer_max_loads} {
    continue
  }
  if {[net_span [concat [list $driver] $loads $others]] > $unbuffer_reach} {
    continue
  }
  set output [get_pins $name/Y]
  if {[get_property $output slack_max] < $unbuffer_setup_margin + $unbuffer_setup_reserve} {
    continue
  }
  dict set claimed [$in_net getName] 1
  dict set claimed [$out_net getName] 1
  set load_names [lmap iterm $loads {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  dict set candidates $name [list [[$inst getMaster] getName] [$inst getLocation] $load_names \
    [[$driver getInst] getName] [[$driver getMTerm] getName]]
}
log_line $report "unbuffer: [dict size $candidates] candidates"

lp_start_routing
remove_buffers {*}[dict keys $candidates]
lassign [lp_changes] resized removed added
if {[llength $resized] || [llength $added]} {
  error "unbuffer: the removal resized [llength $resized] and added [llength $added] cells"
}
# The resizer keeps a buffer on a net that the constraints name (RSZ-0097)
foreach name [dict keys $candidates] {
  if {[lsearch -exact $removed $name] < 0} {
    dict unset candidates $name
  }
}
log_line $report "unbuffer: [llength $removed] removed; the resizer kept the other candidates"
set merged {}
dict for {name entry} $candidates {
  lassign $entry master place load_names driver_name driver_pin
  lappend merged [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
}
lp_route {} $merged

# Judge each merged net on the routed extraction, put back the buffers that a
# limit or margin needs, and judge again, for at most three rounds
set removed_entries $candidates
set round 0
while {1} {
  incr round
  if {$round > 3} {
    error "unbuffer: buffers still put back after three rounds"
  }
  set spef [file join $build_root $lp_level unbuffer_trial$round.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  lp_report "unbuffer trial $round"
  set over [lp_over_limits]
  set load_pins {}
  dict for {name entry} $candidates {
    foreach load [lindex $entry 2] {
      lappend load_pins [get_pins [lindex $load 0]/[lindex $load 1]]
    }
  }
  set shift_hold [lp_shift_hold $load_pins]
  log_line $report "unbuffer trial $round: [dict size $over] pins over a slew or load limit"
  set restore {}
  dict for {name entry} $candidates {
    lassign $entry master place load_names driver_name driver_pin
    set driver [get_pins $driver_name/$driver_pin]
    set worst_setup [get_property $driver slack_max]
    set bad {}
    if {$worst_setup < $unbuffer_setup_margin} {
      lappend bad [format "setup %.1f ps" $worst_setup]
    }
    set pins [lmap load $load_names {get_pins [lindex $load 0]/[lindex $load 1]}]
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if {$hold < $unbuffer_hold_margin} {
        lappend bad [format "hold %.1f ps at %s" $hold [get_full_name $pin]]
      }
    }
    foreach pin $pins {
      set name_of_pin [get_full_name $pin]
      if {[dict exists $shift_hold $name_of_pin] && [dict get $shift_hold $name_of_pin] < $unbuffer_hold_margin} {
        lappend bad [format "hold in shift %.1f ps at %s" [dict get $shift_hold $name_of_pin] $name_of_pin]
      }
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
      if {[dict exists $over [string map {\\ {}} [get_full_name $pin]]]} {
        lappend bad "slew or load limit at [get_full_name $pin]"
      }
    }
    if {[llength $bad]} {
      lappend restore $name
      dict unset candidates $name
      log_line $report "unbuffer: $name put back: [join $bad {, }]"
    }
  }
  log_line $report "unbuffer round $round: [llength $restore] buffers put back, [dict size $candidates] stay removed"

  if {[llength $restore]} {
    lp_start_routing
    set put_back {}
    foreach name $restore {
      lassign [dict get $removed_entries $name] master place load_names
      set pins [lmap load $load_names {get_pins [lindex $load 0]/[lindex $load 1]}]
      set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]] \
        -buffer_name unbuffer_restore -net_name unbuffer_net]
      lappend put_back [$block findInst [get_full_name $buffer]]
    }
    lp_route $put_back {}
  } else {
    break
  }
}

lassign [lp_changes] resized removed added
lp_save unbuffer $resized $removed $added
