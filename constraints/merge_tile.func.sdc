# merge_tile functional constraints

source /opt/signoff/sdc.tcl

# pixel clock
set pix_period 952
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 29 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# functional mode
if {!([info exists ::free_scan_enable] && $::free_scan_enable)} {
    # Hold scan_en low, as in use. A layout run that sets free_scan_enable leaves it free so that shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port loads and drivers
set_load 4 [all_outputs]
if {!([info exists ::skip_port_drivers] && $::skip_port_drivers)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# tile ports, 0.65 of the period outside the tile as the starting split
set outside [at_mean_arrival clk_pix]
set split [expr {0.65 * $pix_period}]
set_input_delay {*}$outside -max $split [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $split [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
