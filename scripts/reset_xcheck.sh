#!/usr/bin/env bash
# four-state reset check of the synthesized netlist in Icarus; pass +no_reset to see it fail
set -euo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/xcheck
netlist=$flow_dir/synth.v
[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist at $netlist"; exit 1; }
mkdir -p "$work"

# kit cell models at run time; the kit ships RVT models only, so the LVT names are made from them
models=()
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$model" .v)
  cp "$model" "$work/$name.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/${name}_lvt.v"
  models+=("$work/$name.v" "$work/${name}_lvt.v")
done

iverilog -g2012 -o "$work/xcheck.vvp" -s ofe_reset_x_tb tb/ofe_reset_x_tb.v "$netlist" \
  sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv "${models[@]}" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log"
