# l2slice master in arrangement B: the specification's limits at B's
# periods (core 1.55 ns, uncore 3.1 ns), every port share as in A
kind = "block"
kit = "asap7"
cells = 12000

[timing]
max_delay_ns = 1.55

[[timing.clock]]
name = "uncore_clk"
period_ns = 3.1
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0, 1.085]
output_ns = [0, 1.085]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "home*"
input_ns = [0, 1.9375]
output_ns = [0, 2.2475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "east_*"
input_ns = [0, 2.015]
output_ns = [0, 2.015]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "west_*"
input_ns = [0, 2.015]
output_ns = [0, 2.015]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "cfg_*"
input_ns = [0, 1.085]
output_ns = [0, 1.085]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[crossing]]
scheme = "synchroniser"
from = ["uncore_rst_n"]
reason = "reset port, asserted and released through a two-stage synchronizer"

# Static drop, a partition's share (specification, Physical design, Power)
[limits]
ir_drop_pct = 2
