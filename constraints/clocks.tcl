# Chip clocks and interface shares, in ps
# The core clock is set near the core master's own limit at the slow corner.
# The uncore clock is the core clock divided by two off chip, rising edges
# aligned, so paths between the two domains are timed at one core period.
set core_period   1100
set uncore_period [expr {2 * $core_period}]

set clock_uncertainty_setup 20
set clock_uncertainty_hold  10
set port_load               1.0
set port_driver             BUFx4_ASAP7_75t_R

# Home link shares of one core period
# A response starts at a slice data bank and ends in the core's load path.
# A request starts at a core register and ends at the slice's bank inputs.
set slice_share_response [expr {0.55 * $core_period}]
set core_share_request   [expr {0.25 * $core_period}]

# Chain and configuration links, uncore to uncore through a neighbour
set chain_share [expr {0.35 * $uncore_period}]
set cfg_share   [expr {0.35 * $uncore_period}]

# Chip ports
set chip_port_share [expr {0.50 * $uncore_period}]
