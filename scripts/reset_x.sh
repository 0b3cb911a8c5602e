#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output is unknown after reset
set -euo pipefail
rtl=${1:-rtl}
out=${2:-build/reset_x}
mkdir -p "$out"

# Take the RTL files in design.json's order from the given folder
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "compiling $rtl with Icarus"
iverilog -g2012 -gno-assertions -o "$out/reset_x.vvp" -s reset_x_tb $files tb/models/*.sv "$cells" tb/reset_x_tb.sv \
  2> >(grep -v "sorry: constant selects" >&2)
echo "simulating"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^RESET X PASS" "$out/reset_x.log"
