# The assembled chip loaded flat into sta, for flat timing and its reports
# Sourced with the environment
#   CORNER      slow or fast (slow when unset)
#   TOP_V       top netlist
#   MASTERS     list of {master final_netlist spef}, spef "-" for none
#   TOP_SPEF    top parasitics, may be empty
#   TOP_SDC     top constraints (constraints/top.sdc when unset)
#   OUT         folder for the flat netlist and parasitics
# sta given the top netlist, the masters' netlists and each instance's SPEF
# by read_spef -path times a net that crosses an instance boundary with the
# parasitics of one piece only, so the wire in the receiving partition and
# every feedthrough wire between would be left out. flat_chip.py therefore
# writes the chip as one module, each net that crosses a boundary as one net
# with the parasitics of all its pieces, and sta reads that. Sets ::instances,
# the partition instances of the top.
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out $::env(OUT)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_corner [dict get {slow SS fast FF} $corner]
set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${lib_corner}_nldm_*.lib*]
lappend libs {*}[glob $platform/lib/NLDM/fakeram7_*.lib]
foreach lib $libs {
  if {[string match *FAKE* $lib]} continue
  read_liberty $lib
}

set flat_args [list --top $::env(TOP_V) --out-v $out/flat_chip.v --out-spef $out/flat_chip.spef]
foreach {master netlist spef} [join $::env(MASTERS)] {
  lappend flat_args --master $master $netlist $spef
}
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  lappend flat_args --top-spef $::env(TOP_SPEF)
}
# exec fails on a non-zero exit; the flattener's summary goes to stderr
if {[catch {exec python3 $root/flow/flat_chip.py {*}$flat_args} message options]} {
  if {[dict get $options -errorcode] ne "NONE"} {
    error "flat_load: flat_chip.py failed: $message"
  }
}
puts $message
read_verilog $out/flat_chip.v
link_design chip
read_spef $out/flat_chip.spef

# Partition instances: the first part of every cell name
set instances [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  if {$slash < 0} {
    error "flat_load: cell $name belongs to no partition"
  }
  dict set instances [string range $name 0 [expr {$slash - 1}]] 1
}
set instances [lsort [dict keys $instances]]

# An arrangement with constraints of its own names its top SDC in TOP_SDC
if {[info exists ::env(TOP_SDC)] && $::env(TOP_SDC) ne ""} {
  read_sdc $::env(TOP_SDC)
} else {
  read_sdc $root/constraints/top.sdc
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% each way.
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}
