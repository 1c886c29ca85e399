# Top assembly of an abutted chip
# Environment: PLAN_DIR (top.v, top.def), MASTER_RESULTS (list of
# {master results_dir}), OUT. The top has no cells. It places the hardened
# masters where the top floorplan puts them, puts every chip port on its
# partition pin, builds the M8 and M9 grid, routes and extracts.
set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(OUT)
file mkdir $out

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach {master results} [join $::env(MASTER_RESULTS)] {
  read_lef $results/$master.lef
}
# Units for the grid and RC settings come from a cell library
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $::env(PLAN_DIR)/top.v
link_design chip

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Die and partitions from the top floorplan
set file [open $::env(PLAN_DIR)/top.def]
set def [read $file]
close $file
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def -> def_scale
set ratio [expr {double($scale) / $def_scale}]
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> x1 y1 x2 y2]} {
  error "top: no DIEAREA in $::env(PLAN_DIR)/top.def"
}
# The top has no cells. Rows are made only to give pdngen a core area, and
# are removed again.
set die_um [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($def_scale)}}]
initialize_floorplan -die_area $die_um -core_area $die_um -site asap7sc7p5t
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

set start [string first "\nCOMPONENTS " $def]
set end   [string first "\nEND COMPONENTS" $def]
if {$start < 0 || $end < 0} {
  error "top: no COMPONENTS in $::env(PLAN_DIR)/top.def"
}
set components [string range $def [string first ";" $def $start]+1 $end]
set placed 0
foreach record [split $components ";"] {
  if {![regexp -- {-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $record -> name master x y orient]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top: component $name is not an instance of chip"
  }
  $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
  $inst setLocation [expr {round($x * $ratio)}] [expr {round($y * $ratio)}]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [llength [$block getInsts]]} {
  error "top: top.def places $placed of [llength [$block getInsts]] partitions"
}

# Chip ports on their partition pins
set ::env(PLAN_PINS_DEF) $::env(PLAN_DIR)/top.def
source $root/flow/hooks/plan_pins.tcl
source $root/flow/hooks/tracks.tcl

# Grid
# Only M8 and M9 belong to the top. The partitions' M7 straps are their
# supply pins and the M8 straps reach them through a block grid.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.8e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.8e-01

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.6} -pitch {12.8} -offset {3.2}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {12.8} -offset {3.2}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {core l2slice} \
  -orient {R0 MX MY R180} -halo {0 0 0 0}
add_pdn_connect -grid {partitions} -layers {M7 M8}
pdngen

# Routing
# Facing partition pins touch, so nets between neighbours need no wire. A
# net whose pins do not touch can only be reached over M8 and M9, through the
# partitions' obstructions, and shows up as an open.
set_routing_layers -signal M2-M9
global_route -allow_congestion -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Parasitics and results
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/top.spef
write_db $out/top.odb
write_def $out/top.def
write_verilog $out/top.v
