# chip top of arrangement A, as assembled by a flow variant (baseline, planned)
include = "signoff/chip.limits.toml"
name = "chip-$variant"
design = "designs/chip.json"

[vars]
variant = "baseline"
top = "build/flow/A/$variant/top"
core = "build/flow/$variant/core/results/asap7/core/$variant"
l2slice = "build/flow/$variant/l2sliceNSLICE4NHOME1/results/asap7/l2slice/$variant"

[files]
# The top is not synthesised. Its netlist is the plan's top.v as the top flow
# linked and wrote it.
synth = "$top/top.v"
odb = "$top/top.odb"
gds = "$top/top.gds"

# Hardened masters
# Their timing views exist for the slow and fast corners only.
[[macro]]
name = "core"
lef = "$core/core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/core_slow.lib", fast = "$core/core_fast.lib" }

[[macro]]
name = "l2slice"
lef = "$l2slice/l2slice.lef"
gds = "$l2slice/6_final.gds"
lib = { slow = "$l2slice/l2slice_slow.lib", fast = "$l2slice/l2slice_fast.lib" }

# SRAMs inside the masters
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_model.sv", "rtl/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x25"
model = ["rtl/sram/fakeram7_model.sv", "rtl/sram/fakeram7_64x25.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_model.sv", "rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/sram/fakeram7_model.sv", "rtl/sram/fakeram7_64x21.sv"]
