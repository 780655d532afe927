# margaret_mfnr functional constraints

source /opt/signoff/sdc.tcl

# pixel clock
set pix_period 952
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 29 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# register clock
set apb_period 4000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 120 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# functional mode
# Hold test_mode low, so both resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
if {!([info exists ::free_scan_enable] && $::free_scan_enable)} {
    # Hold scan_en low, as in use. A layout run that sets free_scan_enable leaves it free so that shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the register files by 10% instead, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# port loads and drivers
set_load 4 [all_outputs]
if {!([info exists ::skip_port_drivers] && $::skip_port_drivers)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# west edge, reference and alternate streams
set pix_outside [at_mean_arrival clk_pix]
set_input_delay {*}$pix_outside -max 380 [get_ports {ref_* alt*} -filter "direction == input"]
set_input_delay {*}$pix_outside -min 0 [get_ports {ref_* alt*} -filter "direction == input"]
set_output_delay {*}$pix_outside -max 380 [get_ports {ref_* alt*} -filter "direction == output"]
set_output_delay {*}$pix_outside -min 0 [get_ports {ref_* alt*} -filter "direction == output"]

# east edge, merged stream
set_input_delay {*}$pix_outside -max 430 [get_ports merged_* -filter "direction == input"]
set_input_delay {*}$pix_outside -min 0 [get_ports merged_* -filter "direction == input"]
set_output_delay {*}$pix_outside -max 430 [get_ports merged_* -filter "direction == output"]
set_output_delay {*}$pix_outside -min 0 [get_ports merged_* -filter "direction == output"]

# south edge, coarse stream
set_input_delay {*}$pix_outside -max 475 [get_ports coarse_* -filter "direction == input"]
set_input_delay {*}$pix_outside -min 0 [get_ports coarse_* -filter "direction == input"]
set_output_delay {*}$pix_outside -max 475 [get_ports coarse_* -filter "direction == output"]
set_output_delay {*}$pix_outside -min 0 [get_ports coarse_* -filter "direction == output"]

# north edge, APB
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 2000 [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$apb_outside -max 2000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb_outside -min 0 [get_ports apb_p* -filter "direction == output"]

# scan ports, idle in this mode and timed at a fifth of the pixel period
set scan_split [expr {0.2 * $pix_period}]
set_input_delay {*}$pix_outside -max $scan_split [get_ports {scan_en scan_in*}]
set_input_delay {*}$pix_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$pix_outside -max $scan_split [get_ports scan_out*]
set_output_delay {*}$pix_outside -min 0 [get_ports scan_out*]

# asynchronous resets
# Bound rst_pix_n to one pixel period. It asserts at once and feeds only its synchronizer and the test bypass.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports rst_pix_n]
# Skip hold on rst_pix_n, whose release is synchronized.
set_false_path -hold -from [get_ports rst_pix_n]
# Bound apb_rst_n to one register period. It asserts at once and feeds only its synchronizer and the test bypass.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# Skip hold on apb_rst_n, whose release is synchronized.
set_false_path -hold -from [get_ports apb_rst_n]

# crossings between the two functional clocks
# Bound the settings crossing to one pixel period. The committed set is loaded two pixel cycles after its request rises, so this keeps every bit ahead of the synchronized request.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk_pix]
# Skip hold from the register clock, which is asynchronous to the pixel clock.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk_pix]
# Bound acknowledge and fetch to one pixel period on their way into the register clock's synchronizers.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks apb_clk]
# Skip hold into the register clock, which is asynchronous to the pixel clock.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks apb_clk]
