# l2slice SRAMs
# Two columns of data banks stand against the W and E edges with their pins
# facing inwards, and each tag bank sits beside its data bank. The gap between
# a bank and its tag is wide enough for an M5 strap, because pdngen cannot
# feed the rows of a narrower channel (PDN-0179).
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

set upper_y [expr {$height - 1.35 - 21.6}]
set lower_y [expr {$upper_y - 2.7 - 21.6}]
set tag_offset [expr {(21.6 - 11.2) / 2}]
set left_tag_x  [expr {1.08 + 16.72 + 8.1}]
set right_tag_x [expr {$width - 1.08 - 16.72 - 8.1 - 5.51}]
set ::sram_sites [list \
  fakeram7_128x64 1.08 $upper_y MY \
  fakeram7_128x64 1.08 $lower_y MY \
  fakeram7_128x64 [expr {$width - 1.08 - 16.72}] $upper_y R0 \
  fakeram7_128x64 [expr {$width - 1.08 - 16.72}] $lower_y R0 \
  fakeram7_64x21  $left_tag_x [expr {$upper_y + $tag_offset}] MY \
  fakeram7_64x21  $left_tag_x [expr {$lower_y + $tag_offset}] MY \
  fakeram7_64x21  $right_tag_x [expr {$upper_y + $tag_offset}] R0 \
  fakeram7_64x21  $right_tag_x [expr {$lower_y + $tag_offset}] R0]
source [file join [file dirname [info script]] macros.tcl]
