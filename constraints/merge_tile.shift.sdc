# merge_tile scan shift constraints

source /opt/signoff/sdc.tcl

# scan clock on the pixel clock port
set scan_period 10000
create_clock -name clk_pix -period $scan_period [get_ports clk_pix]
set_clock_uncertainty -setup 120 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# shift mode
# Hold scan_en high, so every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# tile ports, with the functional split of the scan period
set outside [at_mean_arrival clk_pix]
set split [expr {0.65 * $scan_period}]
set_input_delay {*}$outside -max $split [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $split [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
