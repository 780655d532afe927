# Synthesis of one level

# read the command line, given as key and value pairs
set options [dict merge {threads 8 blackboxes {} macro_libs {} parameters {}} $argv]
set top [dict get $options top]
set out [dict get $options out]
set sdc [dict get $options sdc]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $options threads]

# read the slow corner, RVT first so that registers and clock gates come from it
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "RVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    }
}

# read the register files last, because the first library sets the units
foreach lib [dict get $options macro_libs] {
    read_liberty $lib
}

# bar cells
# Bar DFFHQx4, which has no scan twin. The layout swaps every DFFHQN for an SDFH.
set_dont_use DFFHQx4_ASAP7_75t_R
# Bar the cells that the platform bars, and the scan flops, which the layout puts in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# estimate the layout
# Price the leakier twins at 8% more area, which keeps SLVT near a sixth of the cells against the limit of a quarter.
set_layout_estimate -figures {leak_price 0.08}
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# keep registers as the RTL writes them
# Keep equal and constant registers too. Broadcast clones must survive, and the RTL check pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep the top's units
# Group the top's cells by module, so that every cell name begins with its unit
# and the layout can place each unit in its band. Logic is still optimised
# across the borders and the netlist is written flat, because kept borders
# cost an inverter on every register output that leaves a unit.
set netlist_flags {}
if {$top eq "margaret_mfnr"} {
    set_keep_hierarchy -all -across
    set netlist_flags {-flat -paths}
}

# read the RTL
set rtl_options [list -top $top -ignore_assertions]
foreach parameter [dict get $options parameters] {
    lappend rtl_options -parameter $parameter
}
foreach module [dict get $options blackboxes] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[dict get $options rtl]

# read the constraints
read_sdc -read_dir /opt/signoff $sdc
# Time ports from the registers' clock edge. The port budgets count from the mean clock arrival, not from the clock port.
set_clock_latency 0 [all_clocks]

# leave room for the layout
# Synthesize with a late derate 5% over the layout's, so that what placement loses on wires is covered.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# keep every clock gate of the RTL
# Hold the gates with dont_touch, because one whose enable turns out constant would else be removed.
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $clock_gates] clock gates in the RTL"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# synthesize, with the stages for the equivalence check
synthesize -stages $out/stages

# report
report_results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

# count cells by threshold
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        set flavor other
    }
    dict incr counts $flavor
    incr total
}
set share_file [open $out/synth_vt.txt w]
dict for {flavor count} $counts {
    set line [format "%-6s %7d %6.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
    puts "synth: $line"
    puts $share_file $line
}
close $share_file

# write the netlist and the constraints as read
write_netlist {*}$netlist_flags $out/synth.v
file copy -force $sdc $out/synth.sdc
puts "synth: wrote $out/synth.v"
