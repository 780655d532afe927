# Tile floorplan

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set netlist [file join $build_root $level synth.v]
set flavours [netlist_flavours $netlist]
puts "flavours in netlist: $flavours"

# Read the kit and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lefs $flavours] {
  read_lef $lef
}
read_libs [cell_libs $flavours SS]
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Size the core from the synthesized area
set cell_area [block_cell_area $block]
set core_area [expr {$cell_area * (1.0 + $scan_growth) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [snap_up $core_width [expr {8 * $site_width}]]
set core_height [snap_up [expr {$core_width * $aspect_ratio}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
puts [format "utilization %.1f%% before scan, %.1f%% with %.0f%% scan growth" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  [expr {100.0 * $cell_area * (1.0 + $scan_growth) / ($core_width * $core_height)}] \
  [expr {100.0 * $scan_growth}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Insert taps and end caps
set tap_flavour [expr {"R" in $flavours ? "R" : [lindex $flavours 0]}]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$tap_flavour \
  -endcap_master TAPCELL_ASAP7_75t_$tap_flavour

# Place the clock at the middle of the spine edge
set clock_x [snap_to_track [expr {$die_width / 2}] $pin_layer]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Place the west and east groups beside it
set west_names [expand_ports $west_pins]
set east_names [expand_ports $east_pins]
place_pin_row $west_names south $pin_corner_gap [expr {$clock_x - $pin_clock_gap}] $pin_layer
place_pin_row $east_names south [expr {$clock_x + $pin_clock_gap}] [expr {$die_width - $pin_corner_gap}] $pin_layer

# Stop on any port that no group names
set grouped [concat $clock_port $west_names $east_names]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] is in no pin group"
  }
}

save_stage $level floorplan
