# Quick synthesis of a master for the reduced chip in CI
# yosys -c synth.tcl, with MASTER, PARAMS (name value ...), FILES, LIBERTY
# (cell libraries), SRAM_LIBERTY and OUT in the environment. One threshold voltage and
# ABC's default script keep this to a few minutes; the full-size flow uses
# ORFS instead.
yosys -import

foreach lib $::env(SRAM_LIBERTY) {
  read_liberty -lib $lib
}

set defines {}
foreach {name value} $::env(PARAMS) {
  if {$name eq "NHOME"} { lappend defines -D L2SLICE_NHOME=$value }
}
read_slang {*}$defines {*}$::env(FILES) --top $::env(MASTER) \
  {*}[concat {*}[lmap {name value} $::env(PARAMS) {list -G $name=$value}]]
set libraries [concat {*}[lmap lib $::env(LIBERTY) {list -liberty $lib}]]
hierarchy -top $::env(MASTER)
synth -flatten -top $::env(MASTER)
dfflibmap {*}$libraries
abc {*}$libraries
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
stat {*}$libraries
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
