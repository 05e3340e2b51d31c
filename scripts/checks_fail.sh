#!/bin/bash
# each of the project's own checks, run on an input that must fail it
set -uo pipefail
cd "$(dirname "$0")/.."
failed=0

# the check must fail, and say the words that its own failure prints
expect_failure() {
  local name=$1
  local says=$2
  shift 2
  if "$@" > "build/checks_fail/$name.log" 2>&1; then
    echo "$name: passed on a bad input"
    failed=1
  elif ! grep -q "$says" "build/checks_fail/$name.log"; then
    echo "$name: failed without '$says'; see build/checks_fail/$name.log"
    failed=1
  else
    echo "$name: fails on its bad input, as it must"
  fi
}

mkdir -p build/checks_fail

# Vt mix on a netlist with three SLVT cells of four
expect_failure check_vt 'VT FAIL' python3 scripts/check_vt.py tests/cases/checks/vt_over.v

# timing report on a file that is no database
expect_failure timing_report 'cannot read the database' env DB=constraints/func.sdc OUT=build/checks_fail/timing_report \
  openroad -no_init -no_splash -exit -threads 4 scripts/timing_report.tcl

# reset simulation on a copy whose core_ready flop has no reset
copy=build/checks_fail/xreset_copy
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl sim scripts tests design.json "$copy"/
(cd "$copy" && patch -s -p1 < tests/faults/xreset_core_ready.patch)
expect_failure xreset "XRESET FAIL" bash "$copy/scripts/xreset.sh"

# scan shift on a copy whose chain 7 bypasses one flop
python3 tests/cases/checks/scan_broken_link.py build/tomball_snd/place/place.v build/tomball_snd/place/scan_chains.tsv build/checks_fail/scan_broken.v
expect_failure scan_shift 'chain 7 ([0-9]* flops): [0-9]* of [0-9]* bits wrong' bash scripts/scan_shift.sh build/checks_fail/scan_broken.v

# feedthrough latency on a copy with a third register on one bit
python3 tests/cases/checks/feedthrough_extra_stage.py build/tomball_snd/place/place.v build/checks_fail/feedthrough_extra_stage.v
expect_failure check_feedthrough 'through 3 registers, not two' python3 scripts/check_feedthrough.py build/checks_fail/feedthrough_extra_stage.v

# floorplan targets on a copy of the placed database with one channel-store macro turned
env PLACED_ODB=build/tomball_snd/place/place.odb TURNED_ODB=build/checks_fail/turned_macro.odb \
  openroad -no_init -no_splash -exit tests/cases/checks/floorplan_turned_macro.tcl > build/checks_fail/turned_macro.log 2>&1
expect_failure check_floorplan 'is MY, planned R0' env PLACED_ODB=build/checks_fail/turned_macro.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

exit $failed
