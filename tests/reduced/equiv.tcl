# Equivalence of two netlists of one top module in yosys
# yosys -c equiv.tcl, with TOP, GOLD (files), GATE (files), AIGER, LIBERTY (cell
# libraries, read with their functions) and SRAM_LIBERTY (black boxes) in the
# environment. Registers and SRAM pins are matched by name, so the proof
# needs matching names, which a plan keeps since it only adds ports and
# buffers.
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

  # SRAMs become cut points: their outputs turn into inputs of the design
  # and their inputs into outputs, matched by net name in both netlists.
  expose -cut t:fakeram* {%x:+[rd_out]} t:fakeram* %d
  expose t:fakeram* {%x:+[addr_in,wd_in,we_in,ce_in]} t:fakeram* %d
  delete t:fakeram*
  opt_clean -purge
}

load $::env(GOLD)
yosys rename $::env(TOP) gold
design -stash gold

load $::env(GATE)
yosys rename $::env(TOP) gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Miter with both designs starting from zero, proved by ABC's sequential
# prover; a name-matched equiv_simple took over ten minutes on one master.
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
setundef -undriven -zero
setundef -init -zero
async2sync
dffunmap
techmap
aigmap
opt_clean -purge
write_aiger -zinit $::env(AIGER)
