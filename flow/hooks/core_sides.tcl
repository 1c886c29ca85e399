# core pin sides in both arrangements of the chip
set ::pin_sides {
  top    {core_clk uncore_clk core_rst_n uncore_rst_n core_halted}
  bottom {home_* cfg_in_*}
  right  {cfg_out_*}
}
source [file join [file dirname [info script]] sides.tcl]
