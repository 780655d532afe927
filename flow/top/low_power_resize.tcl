# Power recovery, stage 1: downsizing of cells with setup slack on release
# 1.2's patched top before fill
#
# Only sizes change: no cell moves, is added or removed, or changes threshold.
# A cell keeps its place; a smaller one has room where it stands. Cells on
# paths with less than the margin of setup slack stay as they are, so that
# ports keep their slack against the ISP's tree (about 45 ps later than the
# block's mean, which the constraints count from).
# The cells between the input ports and their registers stay as they are, since
# those paths have less slack against that tree than the constraints give.

source [file join [file dirname [info script]] low_power.tcl]

# Setup slack that every path keeps at SS after downsizing, in ps, on this
# stage's extraction, which read release 1.2's worst path 9 ps earlier than the
# sign-off's (48.3 against 57.7 ps). A top whose worst path starts under the
# margin names a smaller one in RESIZE_SETUP_MARGIN, because the repair is taken
# back whole wherever it ends with a worse slack than it began.
set resize_setup_margin [expr {[info exists ::env(RESIZE_SETUP_MARGIN)] ? $::env(RESIZE_SETUP_MARGIN) : 40}]

# Release 1.3 starts from release 1.2's patched top; release 2.0 names its own
# routed top after the output hold stage in LP_START
lp_open {*}[expr {[info exists ::env(LP_START)] ? $::env(LP_START) : {margaret_mfnr_valid_reset patch}}]
log_line $report "resize: [lp_hold_kept] cells held, and [lp_hold_input_cones] more between the input ports and their registers"
lp_start_routing
repair_timing -recover_power 100 -setup_margin $resize_setup_margin -skip_vt_swap -skip_cell_moves \
  -skip_remap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
lassign [lp_changes] resized removed added
if {[llength $removed] || [llength $added]} {
  error "resize: the stage removed [llength $removed] and added [llength $added] cells"
}
lp_route $resized {}
lp_save resize $resized $removed $added
