#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
netlist=${1:-$flow_dir/final.v}
work=$flow_dir/scan_shift

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# Icarus 12 leaves the models' delayed timing-check copies of D and CLK undriven, so every
# flop stays X.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"
[ -f "$netlist" ] || fail "no netlist at $netlist"
for file in tb/scan_shift_tb.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv; do
  [ -f "$file" ] || fail "no $file"
done
kit_models=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$stdcell"/empty.v)
for file in "${kit_models[@]}"; do
  [ -f "$file" ] || fail "no cell model $file"
done
chains=$(sed -n 's/^set scan_chain_count \([0-9]*\)$/\1/p' flow/config.tcl)
[ -n "$chains" ] || fail "no scan_chain_count in flow/config.tcl"
rm -rf "$work"
mkdir -p "$work"

# cell models
# The kit ships RVT models only, so the LVT and SLVT ones are renamed copies. Flop and latch
# outputs get 50 ps in the copy, since the netlist's clock tree has no delay in simulation and
# a flop on a deeper branch would otherwise catch its neighbour's new bit in the same edge.
# The gates that only form timing-check conditions are left out, which takes a third off the
# run; Icarus does not run the checks without -gspecify anyway.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "${kit_models[@]}" \
  | awk '/\/\/ Additional timing gates/ { skip = 1; next } skip && /^[ \t]*specify/ { skip = 0 } !skip' \
  > "$work/cells_R.v"
[ "$(grep -c 'buf #0.05' "$work/cells_R.v")" -gt 0 ] || fail "flop outputs not found in the cell models"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/cells_R.v" > "$work/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/cells_R.v" > "$work/cells_SL.v"
models=("$work"/cells_{R,L,SL}.v sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv)

# chains as the netlist has them
python3 scripts/scan_trace.py "$netlist" sealskin_ofe "$chains" "$work/scan_chains.svh" "${models[@]}" \
  | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

start=$(date +%s)
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" tb/scan_shift_tb.sv "$netlist" "${models[@]}" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile"; }
vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(chain|ok|FAIL)' "$work/run.log"
echo "simulation took $(($(date +%s) - start)) s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^ok scan_shift' "$work/run.log" || { grep -q '^FAIL' "$work/run.log" || fail "no verdict in $work/run.log"; exit 1; }
