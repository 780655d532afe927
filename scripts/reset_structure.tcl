# Reset structure at the ports

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set netlist $::env(STRUCTURE_NETLIST)
set tile_lib $::env(STRUCTURE_TILE_LIB)
set failures 0

proc report_item {name passed detail} {
  puts [format "%s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "reset structure: $::failures failed"
  exit [expr {$::failures > 0}]
}

# Read the slow cell views, the register files' and the tile's
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach flavour {R L SL} {
  foreach name [list AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
      OA_${flavour}VT_SS_nldm_211120.lib.gz SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
      SEQ_${flavour}VT_SS_nldm_220123.lib] {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_$name]
  }
}
if {[llength $libraries] != 15} {
  report_item libraries 0 "[llength $libraries] of 15 cell libraries in $lib_dir"
  finish
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib $tile_lib
foreach library $libraries {
  if {![file exists $library]} {
    report_item libraries 0 "no $library"
    finish
  }
  read_liberty $library
}
puts "reset structure: reading $netlist"
read_verilog $netlist
link_design margaret_mfnr

# Registers of a pattern, and the registers and ports that start the paths to their data pins
proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0 && [llength [get_pins -quiet [get_full_name $cell]/D]] > 0} {
      lappend found $cell
    }
  }
  return $found
}

# Trace the drivers of input pins back through gates to registers, macros and ports
proc pin_sources {pins} {
  set sources {}
  set seen [dict create]
  while {[llength $pins] > 0} {
    set pins [lassign $pins pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend sources [get_full_name $port]
      }
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [get_full_name [get_lib_cells -of_objects $cell]]
      if {[llength [get_pins -quiet $name/CLK]] > 0 || [string match {*merge_tile} $master] || [string match {*fakeregfile*} $master]} {
        lappend sources $name
      } else {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
      }
    }
  }
  return [lsort -unique $sources]
}

# Only D counts: a scan flop's SI and SE come from the chain and scan_en.
proc data_sources {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
  }
  return [pin_sources $pins]
}

proc matching {names pattern} {
  return [lsearch -all -inline -glob $names $pattern]
}

# Each input buffer's valid flags: emptied by the pipeline's meeting of the
# two resets. The feeders' flags are free of the pixel reset alone, and the
# coarse port's take it only to hold its pops.
set buffers {}
foreach feeder {ref alt0 alt1 alt2 alt3 alt4 alt5 alt6 alt7} {
  dict set buffers "feeder $feeder" [list u_feed_$feeder.head_full* u_feed_$feeder.skid_full*]
}
dict set buffers "coarse port" [list u_backend.u_coarse.skid_valid_q* u_backend.u_coarse.skid_write_q* \
  u_backend.u_coarse.skid_read_q*]
dict for {name patterns} $buffers {
  set cells {}
  foreach pattern $patterns {
    set found [registers $pattern]
    if {[llength $found] == 0} {
      report_item "$name buffer" 0 "no register $pattern"
      continue
    }
    lappend cells {*}$found
  }
  if {[llength $cells] == 0} {
    continue
  }
  set sources [data_sources $cells]
  set emptied [matching $sources u_reset_pipe.both_stage3*]
  set reset [matching $sources u_reset_pipe.stage3*]
  set free [expr {$name eq "coarse port" || [llength $reset] == 0}]
  report_item "$name buffer" [expr {[llength $emptied] > 0 && $free}] \
    "[llength $cells] flags, emptied by {$emptied}, pixel reset {$reset}"
}

# apb_pready straight from one register of the synchronized APB reset
set pready_net [get_nets -quiet apb_pready]
set sources [pin_sources [get_pins -quiet -of_objects $pready_net -filter "direction == output"]]
report_item "apb_pready from a register" \
  [expr {[llength $sources] == 1 && [string match u_apb.port_reset_q* [lindex $sources 0]]}] "starts {$sources}"

set port_register [registers u_apb.port_reset_q*]
if {[llength $port_register] != 1} {
  report_item "apb_pready register's data" 0 "[llength $port_register] registers u_apb.port_reset_q*"
} else {
  set sources [data_sources $port_register]
  set others [lsearch -all -inline -not -regexp $sources {^(u_rst_apb_sync\.second_stage|apb_rst_n$|test_mode$|scan_)}]
  report_item "apb_pready register's data" [expr {[llength [matching $sources u_rst_apb_sync.second_stage*]] == 1 && [llength $others] == 0}] \
    "starts {$sources}"
}

# The register block's reset from the port's register, not the synchronizer
set cells [concat [registers u_apb.request*] [registers u_apb.valid*] [registers u_apb.staging_frames*]]
set sources [data_sources $cells]
report_item "register block reset" \
  [expr {[llength $cells] > 0 && [llength [matching $sources u_apb.port_reset_q*]] > 0 && [llength [matching $sources u_rst_apb_sync.second_stage*]] == 0}] \
  "[llength $cells] registers, starts [llength $sources], port register {[matching $sources u_apb.port_reset_q*]}, synchronizer {[matching $sources u_rst_apb_sync.second_stage*]}"

# The request's synchronizer free of the pixel reset: only the request and its own first stage
set cells [registers u_sync_request.*]
set sources [data_sources $cells]
set others [lsearch -all -inline -not -regexp $sources {^u_(apb\.request|sync_request\.first_stage)}]
report_item "request synchronizer" [expr {[llength $cells] == 2 && [llength $others] == 0}] \
  "[llength $cells] registers, starts {$sources}"

finish
