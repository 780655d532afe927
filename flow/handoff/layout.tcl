# Hand-off procedures

source [file join [file dirname [info script]] .. common.tcl]

set handoff_root [file join $build_root handoff]

# Stop on a missing input, naming it
proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "handoff: missing $file"
    }
  }
}

# Return the LEFs of a level's macros: at the top and its patched copy the
# register files, of which the 128x64 one is the build's own, and the tile's
# hand-off abstract
proc macro_lefs {level} {
  if {![string match margaret_mfnr* $level]} {
    return {}
  }
  return [list [file join $::build_root lib fakeregfile_128x64.lef] $::platform_dir/lef/fakeregfile_64x64.lef \
    [file join $::handoff_root merge_tile merge_tile.lef]]
}

# Read a level's final DEF with the kit's LEFs and those of its macros
proc read_layout {level} {
  set def_file [file join $::build_root $level final.def]
  set macro_lefs [macro_lefs $level]
  need_files [concat $def_file $macro_lefs]
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [cell_lefs {R L SL}] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def_file
}

# Return the Liberty files of one corner: the cells, and at the top the
# register files and the tile's hand-off view
# The register files have a typical view only, which serves every corner.
proc corner_libs {level corner} {
  set libs [cell_libs [netlist_flavours [file join $::build_root $level synth.v]] $corner]
  if {[string match margaret_mfnr* $level]} {
    lappend libs $::lib_dir/fakeregfile_128x64.lib $::lib_dir/fakeregfile_64x64.lib \
      [file join $::handoff_root merge_tile merge_tile_$corner.lib]
  }
  need_files $libs
  return $libs
}

# Write a file with a first comment line that names its generator
# A tool's own stamp line, where it writes one, gives way to it.
proc write_marked {file comment text} {
  regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
  set channel [open $file w]
  puts $channel $comment
  puts -nonewline $channel $text
  close $channel
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
