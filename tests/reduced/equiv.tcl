# Equivalence of two netlists of one top module in yosys
# yosys -c equiv.tcl, with TOP, GOLD (files), GATE (files), LIBERTY (cell
# libraries, read with their functions) and SRAM_LIBERTY (black boxes) in the
# environment. Registers are matched by name, so the proof needs matching
# register names, which a plan keeps since it only adds ports and buffers.
yosys -import

proc load {files} {
  foreach lib $::env(SRAM_LIBERTY) {
    read_liberty -lib $lib
  }
  foreach lib $::env(LIBERTY) {
    read_liberty -ignore_miss_func $lib
  }
  read_verilog -sv {*}$files
  hierarchy -top $::env(TOP)
  flatten
  opt_clean -purge
}

load $::env(GOLD)
rename $::env(TOP) gold
design -stash gold

load $::env(GATE)
rename $::env(TOP) gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
