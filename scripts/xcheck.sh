#!/bin/bash
# Four-state reset check of wkv_engine on Icarus: no control output unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"

rtl=$(jq -r '.files[]' design.json)
models="tb/models/wkv_macro_pkg.sv $(jq -r '.macros[] | "tb/models/" + . + ".sv"' design.json)"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit's cell models carry specify paths that Icarus reports as unsupported
# and ignores. Only the clock gate is taken from them.
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" tests/xcheck_tb.sv $rtl $models "$cells" > "$out/iverilog.log" 2>&1; then
  cat "$out/iverilog.log"
  echo "XCHECK FAIL: build"
  exit 1
fi

status=0
timeout 120 vvp -n "$out/xcheck.vvp" "$@" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"

if [ "$status" -ne 0 ] || ! grep -qx "XCHECK PASS" "$out/xcheck.log"; then
  echo "XCHECK FAIL: simulation exit status $status"
  exit 1
fi
