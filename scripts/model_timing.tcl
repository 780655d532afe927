# Port timing of a level, from its routed layout or from its model

source [file join [file dirname [info script]] .. flow handoff layout.tcl]

set level $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set views_dir $::env(MODEL_VIEWS)
set out_file $::env(MODEL_OUT)

# Release 1.1's top keeps the cell, ports and constraints of the top
set design [expr {[string match margaret_mfnr* $level] ? "margaret_mfnr" : $level}]

# Ports held to the model, each with the clock of its constraints
# A few bits of every bus stand for the rest.
set port_clocks [dict create \
  merge_tile {
    live_valid clk_pix live_last clk_pix live_ref[0] clk_pix live_ref[63] clk_pix
    live_alt[0] clk_pix live_alt[63] clk_pix
    replay_valid clk_pix replay_first clk_pix replay_ref[0] clk_pix replay_ref[63] clk_pix
    replay_alt[0] clk_pix replay_alt[63] clk_pix
    noise_slope[0] clk_pix noise_slope[63] clk_pix noise_offset[0] clk_pix noise_offset[63] clk_pix
    noise_shrink[0] clk_pix noise_shrink[63] clk_pix
    scan_in[0] clk_pix scan_in[7] clk_pix
    merge_valid clk_pix merge_data[0] clk_pix merge_data[63] clk_pix
    scan_out[0] clk_pix scan_out[7] clk_pix
  } \
  margaret_mfnr {
    ref_tvalid clk_pix ref_tdata[0] clk_pix ref_tdata[63] clk_pix ref_tuser[0] clk_pix
    alt0_tvalid clk_pix alt0_tdata[0] clk_pix alt7_tvalid clk_pix alt7_tdata[63] clk_pix alt7_tuser[0] clk_pix
    ref_tready clk_pix alt0_tready clk_pix alt7_tready clk_pix
    merged_tready clk_pix
    merged_tvalid clk_pix merged_tlast clk_pix merged_tdata[0] clk_pix merged_tdata[63] clk_pix merged_tuser[0] clk_pix
    coarse_tvalid clk_pix coarse_tdata[0] clk_pix coarse_tdata[63] clk_pix coarse_tuser[0] clk_pix
    coarse_tready clk_pix
    apb_psel apb_clk apb_penable apb_clk apb_pwrite apb_clk apb_paddr[2] apb_clk apb_pwdata[0] apb_clk
    apb_pstrb[0] apb_clk
    apb_pready apb_clk apb_pslverr apb_clk apb_prdata[0] apb_clk apb_prdata[15] apb_clk
    scan_in[0] clk_pix scan_in[15] clk_pix scan_out[0] clk_pix scan_out[15] clk_pix
  }]

set netlist [file join $build_root handoff $level $level.v]
need_files [list $netlist]
read_libs [corner_libs $level $corner]

# Link the routed netlist with its parasitics, or the model alone
if {$side eq "layout"} {
  set spef [file join $build_root handoff $level ${level}_$corner.spef]
  need_files [list $spef]
  read_verilog $netlist
  link_design $design
  read_spef $spef
} else {
  # Wrap the model in a netlist with the routed level's ports
  set model_lib [file join $views_dir $level ${level}_$corner.lib]
  need_files [list $model_lib]
  read_liberty $model_lib
  set channel [open $netlist]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} [read $channel]]
  close $channel
  set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
  set wrapper [file join [file dirname $out_file] ${level}_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module ${level}_wrapper ([join $names {, }]);"
  foreach line $declarations {
    puts $channel "  [string trim $line]"
  }
  puts $channel "  $design u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
}

# Read the constraints with their drivers, loads and derates on either side
# The port budgets are replaced below, so they are read without the reference pins that the tree would give them.
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  error "no clocks in the $side run of $level"
}

# Time the ports from and to the clock edges at the ports
dict for {port clock} [dict get $port_clocks $design] {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}

# Worst setup or hold requirement at an input, as a model states it
proc input_check {port rise_fall min_max clock} {
  set worst ""
  foreach end [find_timing_paths -${rise_fall}_from [get_ports $port] -path_delay $min_max \
      -group_path_count 10000 -endpoint_path_count 1] {
    if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set value [expr {$min_max eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Latest or earliest arrival at an output from its clock's edge
proc output_arrival {port rise_fall min_max clock} {
  set found ""
  foreach end [find_timing_paths -${rise_fall}_to [get_ports $port] -path_delay $min_max \
      -group_path_count 100 -endpoint_path_count 100] {
    if {![$end is_output_delay] || [get_name [get_property $end startpoint_clock]] ne $clock} {
      continue
    }
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

# Write one line a constraint, and none where the timing has no path
puts "model timing: $level at $corner from the $side, [dict size [dict get $port_clocks $design]] ports"
set channel [open $out_file w]
puts $channel "side $side $level $corner [expr {$side eq "layout" ? $netlist : $model_lib}]"
set count 0
dict for {port clock} [dict get $port_clocks $design] {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  foreach rise_fall {rise fall} {
    foreach min_max {max min} {
      if {$input} {
        set check [expr {$min_max eq "max" ? "setup" : "hold"}]
        set value [input_check $port $rise_fall $min_max $clock]
      } else {
        set check [expr {$min_max eq "max" ? "output_late" : "output_early"}]
        set value [output_arrival $port $rise_fall $min_max $clock]
      }
      puts $channel "$check $port $rise_fall $clock [expr {$value eq "" ? "none" : [format %.2f $value]}]"
      incr count
    }
  }
}
close $channel
puts "model timing: $count constraints of $level at $corner from the $side, in $out_file"
