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
source [file join [file dirname [info script]] patch_start.tcl]
source [file join [file dirname [info script]] patch_cones.tcl]
source [file join [file dirname [info script]] patch_places.tcl]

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

source [file join [file dirname [info script]] patch_route.tcl]
