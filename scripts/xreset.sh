#!/bin/bash
# four-state reset simulation of the whole block in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/xreset
mkdir -p "$out"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$out/xreset.vvp" -s xreset_tb \
  sim/icg_asap7.sv sim/fakeram7_256x256.sv sim/fakeram_256x64.sv \
  "${rtl[@]}" tests/xreset/xreset_tb.sv 2>&1 | tee "$out/build.log"
vvp -n "$out/xreset.vvp" | tee "$out/run.log"
grep -q '^XRESET PASS' "$out/run.log"
