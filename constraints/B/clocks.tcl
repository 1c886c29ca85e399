# Chip clocks and interface shares of arrangement B, in ps

# Clocks
# The start hardening must meet the core period with setup slack of 1% to
# 3% of it, and the baseline's partition-crossing setup WNS must lie 5% to
# 10% of it below zero. The baseline at 1400 ps, timed flat with every piece
# of each crossing net, missed by 251.9 ps (18%): two-hop home links run
# over bare feedthrough wires, which no master's own constraints see, and no
# share shortens them. The worst path needs 1400 - 20 + 251.9 = 1631.9 ps,
# so at P its slack is about P - 20 - 1631.9 - r, where r (0 to 40 ps) is
# what the masters' repair no longer does once their budgets, fractions of
# P, grow. P = 1550 ps gives -101.9 - r, inside the band of -77.5 to -155 ps
# for r from -24 to +53 ps, and B's baseline lands in the band (B's run
# records give its figures). Both rules cannot hold: the core met 1370 ps
# by 0.57 ps, so its limit is at or below about 1370 ps, and 1550 ps lies
# at least 180 ps (13%) above it. The band holds, and the core clock is not
# near its limit. The start's setup slack says nothing of the limit,
# because the core's repair aims 20 ps above zero (SETUP_SLACK_MARGIN) at
# any period it can reach.
set core_period   1550
set uncore_period [expr {2 * $core_period}]

set clock_uncertainty_setup 20
set clock_uncertainty_hold  10
set port_load               1.0
set port_driver             BUFx4_ASAP7_75t_R

# Derates
# Every cell and net is derated 5% both ways. The SRAMs have a typical view
# only, which serves both corners, so they get 10%.
set derate_early      0.95
set derate_late       1.05
set sram_derate_early 0.90
set sram_derate_late  1.10

# Home link shares of one core period, as in arrangement A
# A response starts at a slice data bank and ends in the core's load path.
# A request starts at a core register and ends at the slice's bank inputs.
set slice_share_response [expr {0.55 * $core_period}]
set core_share_request   [expr {0.25 * $core_period}]

# Chain and configuration links, uncore to uncore through a neighbour
set chain_share [expr {0.35 * $uncore_period}]
set cfg_share   [expr {0.35 * $uncore_period}]

# Chip ports
set chip_port_share [expr {0.50 * $uncore_period}]
