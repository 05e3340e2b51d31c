#!/bin/bash
# shift a pattern through every scan chain of a gate-level netlist in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/tomball_snd/place/place.v}
chains=${2:-build/tomball_snd/place/scan_chains.tsv}
out=build/scan_shift/$(basename "$netlist" .v)
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for file in "$netlist" "$chains" sim/fakeram7_256x256.sv sim/fakeram_256x64.sv \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$out"
mkdir -p "$out"
python3 tests/scan_shift/make_chains.py "$chains" "$netlist" "$out" || exit 1

# the kit models only RVT: every other cell takes the RVT model of its name, scan flops
# take the wrappers from make_chains.py, and cells without pins go
sed -E -e '/^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ .*\(\);$/d' \
  -e '/^ *SDFH/!s/^( *[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' "$netlist" > "$out/netlist.v"

start=$SECONDS
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  tests/scan_shift/scan_shift_tb.sv "$out/scan_cells.v" sim/fakeram7_256x256.sv sim/fakeram_256x64.sv \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$out/netlist.v" > "$out/build.log" 2>&1 || fail "Icarus build failed, see $out/build.log"
echo "built in $((SECONDS - start)) s"

start=$SECONDS
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
cat "$out/run.log"
echo "ran in $((SECONDS - start)) s"
grep -q '^SCAN PASS' "$out/run.log" || fail "see $out/run.log"
