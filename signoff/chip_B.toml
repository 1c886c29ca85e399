# chip top of arrangement B, as assembled by a flow variant (baseline, planned)
include = "signoff/chip_B.limits.toml"
name = "chip-B-$variant"
design = "designs/chip_B.json"

[vars]
variant = "baseline"
top = "build/flow/B/$variant/top"
core = "build/flow/$variant/B/core/results/asap7/core/$variant"
l2slice = "build/flow/$variant/B/l2sliceNSLICE2NHOME3/results/asap7/l2slice/$variant"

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
