# core SRAMs
# The instruction and data arrays stand against the W and E edges with their
# pins facing inwards; each tag array sits below its data array.
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

set data_y [expr {$height - 1.35 - 42.0}]
set tag_y  [expr {$data_y - 3.0 - 6.0}]
set ::sram_sites [list \
  fakeram7_256x32 1.08 $data_y MY \
  fakeram7_256x32 [expr {$width - 1.08 - 8.36}] $data_y R0 \
  fakeram7_64x25  1.08 $tag_y MY \
  fakeram7_64x25  [expr {$width - 1.08 - 13.11}] $tag_y R0]
source [file join [file dirname [info script]] macros.tcl]
