# Power recovery, stage 3: smaller leaf buffers on the clock tree
#
# Each leaf buffer of clk_pix (clkbuf_leaf_*) whose registers stand early
# enough takes the next smaller of the tree's buffer sizes. All such leaves are
# resized at once, the top is routed and extracted, and a leaf whose registers
# then pass the insertion bound, or miss the setup margin as launch or the hold
# margin as capture (at the data inputs, and at the scan inputs with scan_en
# held high), or whose net breaks a slew limit, gets its master back;
# the top is then routed and judged again. The trunk, the macros' and tiles'
# clock buffers and the gated branches stay.

source [file join [file dirname [info script]] low_power.tcl]

set leaf_pattern {^clkbuf_leaf_[0-9]+_clk_(east|west)$}
set leaf_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# Latest register insertion at SS after resizing, in ps: the plan's 595 less
# the allowance for the sign-off's own extraction
set leaf_latest [expr {$register_latency - $route_latency_allowance}]
set leaf_setup_margin 40.0
set leaf_hold_margin 10.0

lp_open $lp_level unbuffer

proc leaf_registers {leaf} {
  set regs {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend regs [$iterm getInst]
    }
  }
  return $regs
}

# Latest insertion at SS, worst setup slack as launch and worst hold slack as
# capture of a leaf's registers, at the data inputs and at the scan inputs in
# shift (from ::shift_hold); empty if a sink is no register
proc leaf_state {leaf} {
  set latest 0.0
  set setup 1e9
  set hold 1e9
  foreach reg [leaf_registers $leaf] {
    if {![regexp {^(SDF|DFF)} [[$reg getMaster] getName]]} {
      return {}
    }
    set name [$reg getName]
    set latest [expr {max($latest, [pin_latency [get_pins $name/CLK] SS])}]
    foreach iterm [$reg getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $pin
      }
    }
  }
  foreach pin [expr {[info exists scan_inputs] ? $scan_inputs : {}}] {
    if {[dict exists $::shift_hold [get_full_name $pin]]} {
      set hold [expr {min($hold, [dict get $::shift_hold [get_full_name $pin]])}]
    }
  }
  return [list $latest $setup $hold]
}

# Scan inputs of every register on a leaf, for their hold in shift
proc leaf_scan_inputs {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![regexp $::leaf_pattern [$inst getName]]} {
      continue
    }
    foreach reg [leaf_registers $inst] {
      set iterm [$reg findITerm SI]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$reg getName]/SI]
      }
    }
  }
  return $pins
}
set scan_inputs_of_leaves [leaf_scan_inputs]
set shift_hold [lp_shift_hold $scan_inputs_of_leaves]

set tried [dict create]
set leaves 0
foreach inst [$block getInsts] {
  if {![regexp $leaf_pattern [$inst getName]]} {
    continue
  }
  incr leaves
  set master [[$inst getMaster] getName]
  set at [lsearch -exact $leaf_sizes $master]
  if {$at <= 0} {
    continue
  }
  set state [leaf_state $inst]
  if {$state eq {} || [lindex $state 0] > $leaf_latest - 5.0} {
    continue
  }
  dict set tried [$inst getName] $master
}
log_line $report "leaves: [dict size $tried] of $leaves leaf buffers tried one size smaller"

lp_start_routing
dict for {name master} $tried {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {[lsearch -exact $leaf_sizes $master] - 1}]]]
}
lassign [lp_changes] resized removed added
lp_route $resized {}

# Rounds of putting back: each put-back shifts its neighbours' arrivals, so a
# few rounds may follow (release 1.3 settled in three, release 2.0 needs more)
set leaf_rounds 16
set round 0
while {1} {
  incr round
  if {$round > $leaf_rounds} {
    error "leaves: leaf buffers still put back after $leaf_rounds rounds"
  }
  set spef [file join $build_root $lp_level leaves_trial$round.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  lp_report "leaves trial $round"
  set shift_hold [lp_shift_hold $scan_inputs_of_leaves]
  set over [lp_over_limits]
  set back {}
  dict for {name master} $tried {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    lassign [leaf_state $inst] latest setup hold
    set bad {}
    if {$latest > $leaf_latest} {
      lappend bad [format "insertion %.1f ps" $latest]
    }
    if {$setup < $leaf_setup_margin} {
      lappend bad [format "setup %.1f ps" $setup]
    }
    if {$hold < $leaf_hold_margin} {
      lappend bad [format "hold %.1f ps" $hold]
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
      if {[dict exists $over [string map {\\ {}} [get_full_name $pin]]]} {
        lappend bad "slew limit at [get_full_name $pin]"
        break
      }
    }
    if {[llength $bad]} {
      lappend back $inst
      log_line $report "leaves: $name put back: [join $bad {, }]"
    }
  }
  log_line $report "leaves round $round: [llength $back] put back"
  if {![llength $back]} {
    break
  }
  lp_start_routing
  foreach inst $back {
    $inst swapMaster [[ord::get_db] findMaster [dict get $tried [$inst getName]]]
  }
  lp_route $back {}
}

lassign [lp_changes] resized removed added
lp_save leaves $resized $removed $added
# The last stage of the recovery is the patched top that the finish fills
save_stage $lp_level patch
