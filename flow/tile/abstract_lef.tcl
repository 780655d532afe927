# Tile abstract view

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
read_db [stage_file $level $stage odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Block every tile layer over the whole die
# Before routing, M3 and M4 hold no shapes yet, and the abstract would leave them open to the top.
set die [$block getDieArea]
for {set number 1} {$number <= [string range $max_routing_layer 1 end]} {incr number} {
  odb::dbObstruction_create $block [$tech findLayer M$number] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

set lef_file [file join $build_root $level $design.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

# Declare mirror symmetry, which the abstract leaves out
# The top flips its south row about the x axis.
set channel [open $lef_file]
set text [read $channel]
close $channel
regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
