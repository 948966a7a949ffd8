#!/usr/bin/env bash
# four-state reset check of ctr_top in Icarus: no control output is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/reset_x}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "missing cell models: $cells"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ctr_top.json'))['files']))")
files=${files//rtl\//$rtl/}
iverilog -g2012 -o "$out/reset_x.vvp" -s ctr_reset_x_tb tests/reset_x/ctr_reset_x_tb.v tb/models/fakeram_256x128.v "$cells" $files 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
tail -n 3 "$out/run.log"
grep -q "^RESET_X PASS" "$out/run.log"
