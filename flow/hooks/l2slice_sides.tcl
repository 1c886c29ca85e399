# l2slice pin sides in both arrangements of the chip
set ::pin_sides {
  top    {uncore_clk uncore_rst_n mem_*}
  bottom {home* east_* cfg_out_*}
  left   {west_* cfg_in_*}
}
source [file join [file dirname [info script]] sides.tcl]
