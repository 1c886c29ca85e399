# core master in arrangement B: the specification's limits at B's
# periods (core 1.55 ns, uncore 3.1 ns), every port share as in A
kind = "block"
kit = "asap7"
cells = 16000

# The home link and the configuration stage are synchronous two-to-one
# crossings: uncore_clk is core_clk divided by two, edge aligned
related_clocks = [["core_clk", "uncore_clk"]]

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
input_ns = [0, 0.775]
output_ns = [0, 0.775]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "home_*"
input_ns = [0, 0.8525]
output_ns = [0, 1.1625]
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
from = ["core_rst_n", "uncore_rst_n"]
reason = "reset ports, asserted and released through a two-stage synchronizer in their own clock"

# Static drop, a partition's share (specification, Physical design, Power)
[limits]
ir_drop_pct = 2
