# Chip top constraints (ps, fF)
# Every partition takes its clocks from its own chip ports. All core_clk
# ports carry one clock, and so do all uncore_clk ports.
source [file join [file dirname [info script]] clocks.tcl]

# Clocks
create_clock -name core_clk   -period $core_period   [get_ports *_core_clk]
create_clock -name uncore_clk -period $uncore_period [get_ports *_uncore_clk]
set_clock_uncertainty -setup $clock_uncertainty_setup [all_clocks]
set_clock_uncertainty -hold  $clock_uncertainty_hold  [all_clocks]
set_propagated_clock [all_clocks]

set clock_ports [get_ports {*_core_clk *_uncore_clk}]
set_driving_cell -lib_cell $port_driver -pin Y [remove_from_collection [all_inputs] $clock_ports]
set_load $port_load [all_outputs]

# Resets
# Each reset port feeds only a two-stage synchronizer in its partition.
set reset_ports [get_ports {*_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Chip ports on uncore_clk
set uncore_inputs  [remove_from_collection [all_inputs] [add_to_collection $clock_ports $reset_ports]]
set uncore_outputs [remove_from_collection [all_outputs] [get_ports *_core_halted]]
set_input_delay  -clock uncore_clk -max $chip_port_share $uncore_inputs
set_input_delay  -clock uncore_clk -min 0 $uncore_inputs
set_output_delay -clock uncore_clk -max $chip_port_share $uncore_outputs
set_output_delay -clock uncore_clk -min 0 $uncore_outputs

# Status
set_output_delay -clock core_clk -max [expr {0.5 * $core_period}] [get_ports *_core_halted]
set_output_delay -clock core_clk -min 0 [get_ports *_core_halted]
