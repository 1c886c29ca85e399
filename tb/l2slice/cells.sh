#!/bin/bash
# Rough cell count of the l2slice master with the ASAP7 RVT SS libraries
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
nhome=${NHOME:-1}
nslice=${NSLICE:-4}
work=$root/build/l2slice_rtl/cells_h${nhome}_s${nslice}
mkdir -p "$work"
cd "$work"

libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
  lib=asap7sc7p5t_${group}_RVT_SS_nldm_*.lib
  src=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/$lib* | head -n 1)
  base=$(basename "$src" .gz)
  [ -f "$base" ] || { if [[ $src == *.gz ]]; then gunzip -c "$src" > "$base"; else cp "$src" "$base"; fi; }
  libs+=("$base")
done

# The SRAMs stay black boxes
cat > srams.sv <<'SV'
(* blackbox *)
module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in,
                        input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_64x21 (output [20:0] rd_out, input [5:0] addr_in, input we_in,
                       input [20:0] wd_in, input clk, input ce_in);
endmodule
SV

liberty_args=""
for lib in "${libs[@]}"; do liberty_args+=" -liberty $lib"; done

sources="$root/rtl/common/chip_pkg.sv $root/rtl/common/reset_sync.sv $root/rtl/common/cfg_stage.sv"
sources+=" $(echo "$root"/rtl/l2slice/*.sv)"

cat > synth.ys <<YS
read_slang -D L2SLICE_NHOME=$nhome -G NSLICE=$nslice -G NHOME=$nhome $sources srams.sv --top l2slice
synth -top l2slice -flatten
dfflibmap$liberty_args
abc$liberty_args
opt_clean -purge
stat$liberty_args
YS

yosys -q -l synth.log -s synth.ys > /dev/null
sed -n '/Printing statistics/,$p' synth.log
