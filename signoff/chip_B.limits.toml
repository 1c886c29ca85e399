# chip top of arrangement B: the specification's limits at B's periods
# (core 1.55 ns, uncore 3.1 ns), every port share as in A
kind = "block"
kit = "asap7"
# The whole chip as placed. The top itself holds no cell.
cells = 120000

[timing]
max_delay_ns = 1.55

[[timing.clock]]
name = "core_clk"
period_ns = 1.55
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "uncore_clk"
period_ns = 3.1
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0, 1.55]
output_ns = [0, 1.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "*_core_halted"
output_ns = [0, 0.775]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[crossing]]
scheme = "synchroniser"
from = ["*_core_rst_n", "*_uncore_rst_n"]
reason = "reset ports, each asserted and released through a two-stage synchronizer inside its partition"

# Static drop, the top's share (specification, Physical design, Power)
[limits]
ir_drop_pct = 3
