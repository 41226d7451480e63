#!/bin/bash
# Scan shift simulation of the stitched netlist on Icarus, every chain from scan_in to scan_out
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_place.odb}
out=build/scan_shift/$(basename "$database" .odb)
models=$out/models
rm -rf "$out"
mkdir -p "$models"

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

[ -f "$database" ] || fail "no database $database"

# Chains and netlist
if ! SCAN_DB=$database SCAN_OUT=$out openroad -exit -no_init scripts/scan_shift.tcl > "$out/openroad.log" 2>&1; then
  grep -E "^(Chain|Scan flops|\[ERROR)" "$out/openroad.log" || tail -20 "$out/openroad.log"
  fail "chain trace failed on $database"
fi
grep -E "^Scan flops" "$out/openroad.log"
[ "$(wc -l < "$out/chains.txt")" -eq 16 ] || fail "chain table incomplete"

# Cell models
# The kit has Verilog for the RVT cells only, so the LVT and SLVT cells,
# fill among them, are run-time copies under their own names. Flop outputs
# get 10 ps. The flops behind the lane and token-shift gates see their clock
# a few zero-delay steps after the others, and the delay keeps the shift
# from resting on the order of those steps.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no flop model"
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
grep -q 'buf #(0.01) (QN, ' "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" || fail "flop output delay not applied"
for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/empty.v"; do
  [ -f "$file" ] || fail "no cell model $file"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$file" > "$models/$(basename "$file" .v)_as_$flavour.v"
  done
done

macros=$(jq -r '.macros[] | "tb/models/" + . + ".sv"' design.json)

# Build
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tb/models/wkv_macro_pkg.sv tests/scan_shift_tb.sv "$out/netlist.v" $macros \
    "$models"/*.v "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/empty.v" \
    > "$out/iverilog.log" 2>&1; then
  grep -v -i "sorry\|specify" "$out/iverilog.log" | head -40
  fail "iverilog build failed"
fi

# Shift
plusargs=$(awk '{ printf "+chain%d=%d,%d ", $1, $2, $3 }' "$out/chains.txt")
status=0
timeout 900 vvp -n "$out/scan_shift.vvp" $plusargs > "$out/scan_shift.log" 2>&1 || status=$?
grep -E "^(chain|scan_group|memories|SCAN)" "$out/scan_shift.log" || true

if [ "$status" -eq 0 ] && grep -qx "SCAN FAIL" "$out/scan_shift.log"; then
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -qx "SCAN PASS" "$out/scan_shift.log"; then
  tail -20 "$out/scan_shift.log"
  fail "simulation exit status $status"
fi
