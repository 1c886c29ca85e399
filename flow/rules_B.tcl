# Planner rules of arrangement B
# flow/planned.sh exports PLAN_INPUTS, a folder with each master's
# synthesized netlist, floorplan DEF and LEF and the slow libraries, and
# PLAN_TOP, the folder of the arrangement's chip.v and chip.def.
set inputs $env(PLAN_INPUTS)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $env(FLOW_HOME)/platforms/asap7
set env(CONSTRAINTS_DIR) [file join $root constraints B]
set srams {256x32 64x25 128x64 64x21}

tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef {*}[lmap vt {R L SL} {file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
    {*}[lmap ram $srams {file join $platform lef fakeram7_$ram.lef}]
liberty {*}[lsort [glob [file join $inputs lib *.lib]]] \
    {*}[lmap ram $srams {file join $platform lib NLDM fakeram7_$ram.lib}]

foreach master {core l2slice} {
    master $master -lef [file join $inputs $master.floorplan.lef] -def [file join $inputs $master.floorplan.def] \
        -verilog [file join $inputs $master.v] -sdc [file join $root constraints B $master.sdc]
}
top chip -verilog [file join $env(PLAN_TOP) chip.v] -def [file join $env(PLAN_TOP) chip.def] \
    -sdc [file join $root constraints B top.sdc]

# Pins
pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
pin_layer M6 -sides {E W} -width 0.032 -depth 0.128 -spacing 2 -cost 20
pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
pin_layer M7 -sides {N S} -width 0.032 -depth 0.128 -spacing 2 -cost 20
corner_keepout 1.0
sram_keepout 2.0
strap_reach 5.0

# Prototype
# Each copy's cells are placed on their own, so the copies' logic positions
# differ; the hardening keeps one placement for all of them.
prototype -points master

# Nets
reset_ports *rst_n

# Channels
# A channel's budget floor is its delay across its own wire at the
# platform's signal RC (setRC.tcl, kilohm and fF per um), with the ports'
# driving cell, load and derate of B's constraints. One buffer a channel:
# on a 76 um channel two BUFx2 in series need 118 ps where one needs 84 ps,
# since the whole wire's Elmore delay is only 16 ps. The buffers are placed
# at even spacing, where the placer left one at each end of the wire.
set file [open [file join $platform setRC.tcl]]
set text [read $file]
close $file
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> wire_r wire_c]} {
    error "no signal set_wire_rc in [file join $platform setRC.tcl]"
}
source [file join $root constraints B clocks.tcl]
buffer_cell BUFx2_ASAP7_75t_R -count 1 -wire_rc [list $wire_r $wire_c] -spacing even \
    -ends [list $port_driver $port_load] -derate $derate_late

# Budgets
# Extracted slews of the baseline's slice copies ran up to 11% above what
# the master flow saw at global route, all on crossing paths, so the slice
# repairs to 12.5% inside the library's 320 ps. The core's crossing paths
# kept their slews, and the limit over the whole core made the placer's
# repair upsize cells on its failing paths, so the core keeps the library's.
transition_budget 0.28 -masters l2slice

# Interface budgets
# B's master SDCs carry the derates that the chip is judged with. B raises
# no hold floor, so it gives no fast-corner Liberty: each master is judged
# against its SDC alone as well, and a raised minimum input delay lets the
# master's hold repair stop short of what the SDC asks.
# The setup margin is the 0.12 ns of the home response (Planner interfaces,
# Interface budgets) and the padding that the core's hold repair puts behind
# every response input, which the prototype cannot see. The core's SDC
# counts the responses' minimum delay of 0 from its uncore reference
# register, while core-clock registers capture them. At the fast corner:
# core clock 114.0 ps and uncore reference 32.3 ps in B's start hardening,
# and the clock ports' driving cells 16.2 and 4.1 ps (in the core planned
# with hold floors at 6eaf1f7), so with 10 ps of hold
# uncertainty and the flow's 15 ps hold margin a response path needs about
# 119 ps, 108 ps of them in buffers beyond its input buffer; the repair's
# buffers are about 2.25 times slower at the slow corner, so the padding
# takes about 0.24 ns there.
interface_budget -setup_margin 0.36
