# Tile clock tree

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners $level placed $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Buffer each input that reaches logic ahead of its register
# Sign-off wants a buffer between a switching port and its logic. Keep the
# buffers from repair, which would otherwise take them out again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DFF|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [$bterm getName]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]
    set_dont_touch $buffer
    puts "buffered input $name"
  }
}

# Price clock wires as M5, where the trunks will run
# The platform's clock estimate is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build a buffer tree with bounded skew
# Without the bound the builder spends skew on data paths.
set buffers {}
foreach size {4 6f 8 12f} {
  lappend buffers BUFx${size}_ASAP7_75t_R
}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_R -max_skew 50 -max_slew 60 -no_inverters
set_propagated_clock [all_clocks]

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [file join $build_root $level cts_timing.rpt]
file delete $report
report_corners "tree" $report

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 5
estimate_parasitics -placement

# Free scan_en for hold repair so that the shift paths from QN to SI get it too
# Its own paths to SE stay untimed, since both modes hold it constant. Keep
# 6 ps of hold in hand, which flat timing of the top takes back.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 6 -max_buffer_percent 40
set_case_analysis 0 [get_ports $scan_enable_port]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
report_clock_insertion clk_pix $report
report_corners "cts" $report
report_design_area

save_stage $level cts
