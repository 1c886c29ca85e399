# core master of arrangement B hardened from a plan with feedthrough channels
# and tie outputs (baseline: through_* and tielo_through_*, planned:
# feedthrough* and tie<k>). Run with the plan's budget fragment in
# PLAN_BUDGET_SDC, which the core's SDC reads.
include = "signoff/core_B.toml"

[vars]
channel_ports = "through_*"
tie_ports = "tie*"

# Channels and tie outputs
# Both are in the plan's netlist, which the flow synthesizes from. The
# planner's equivalence proof shows each channel a wire of the original core
# and each tie output a constant 0; the owner's script has no such proof.
[[inserted]]
ports = ["$channel_ports"]
stage = "synthesis"
reason = "feedthrough channels of a plan, each a wire of the original core from its input port to its output port"

[[inserted]]
ports = ["$tie_ports"]
stage = "synthesis"
reason = "tie outputs of a plan, which drive a facing channel input that no net of that copy uses"

# A tie output is constant by design, driven low by a TIELO cell so that the
# facing channel input never floats.
[[allow]]
what = "constant_output"
names = ["$tie_ports"]
reason = "tie outputs of a plan, each driven low by a TIELO cell for the facing channel input"
