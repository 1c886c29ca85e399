# l2slice master as hardened by a flow variant (start, baseline, planned)
include = "signoff/l2slice.limits.toml"
name = "l2slice-$variant"
design = "designs/l2slice.json"

[vars]
variant = "start"
build = "build/flow/$variant/l2sliceNSLICE4NHOME1/results/asap7/l2slice/$variant"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_model.sv", "rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/sram/fakeram7_model.sv", "rtl/sram/fakeram7_64x21.sv"]
