# core master hardened from a plan with feedthrough channels (baseline:
# through_*, planned: feedthrough*). Run with the plan's budget fragment in
# PLAN_BUDGET_SDC, which the core's SDC reads.
include = "signoff/core.toml"

[vars]
channel_ports = "through_*"

# The channels are in the plan's netlist, which the flow synthesizes from;
# the plan's proof shows each one a wire of the original core
[[inserted]]
ports = ["$channel_ports"]
stage = "synthesis"
reason = "feedthrough channels of a plan, proved wires of the original core by the plan's equivalence proof"
