#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD_DIR:-build}")/formal

# copy a source with each old text replaced, failing unless it occurs exactly once
mutate() {
  python3 - "$@" <<'PY'
import sys
source, dest, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"{source}: '{old}' occurs {text.count(old)} times")
    text = text.replace(old, new)
open(dest, "w").write(text)
PY
}

rm -rf "$build"
mkdir -p "$build/src" "$build/mutants"
cp "$root"/rtl/*.sv "$root"/sim/icg_asap7.sv "$root"/tests/formal/*.sv "$root"/tests/formal/*.v "$build/src/"
cp "$root"/tests/formal/*.sby "$build/"

# survivor 1, clock of entry 42's gate inverted
mutate "$root/rtl/givens_regfile.sv" "$build/mutants/regfile_clock.sv" \
  'module givens_regfile #(' 'module givens_regfile_mutant #(' \
  '.clk         (clk),' '.clk         (e == 42 ? ~clk : clk),' || exit 1

# its bad input, bit 18 of read port 0 inverted
mutate "$root/rtl/givens_regfile.sv" "$build/mutants/regfile_read_bit.sv" \
  'module givens_regfile #(' 'module givens_regfile_mutant #(' \
  'read_data[p] = stored_data;' "read_data[p] = p == 0 ? stored_data ^ 36'h4_0000 : stored_data;" || exit 1

# survivor 2, read ports 0 and 1 loaded in every cycle, vector_magnitudes still held
mutate "$root/rtl/givens_sequencer.sv" "$build/mutants/sequencer_read_hold.sv" \
  'module givens_sequencer' 'module givens_sequencer_mutant' \
  'if (vector_go) begin' "if (1'b1) begin" \
  'vector_magnitudes <= vector_next' 'if (vector_go) vector_magnitudes <= vector_next' || exit 1

# its bad input, vector_next[6] stuck at 0 in the logic of vector_magnitudes
mutate "$root/rtl/givens_sequencer.sv" "$build/mutants/sequencer_magnitudes.sv" \
  'module givens_sequencer' 'module givens_sequencer_mutant' \
  'vector_next.operands == OPERANDS_MAGNITUDES' "vector_operands_t'(1'b0) == OPERANDS_MAGNITUDES" || exit 1

# survivor 3, ~reset_flag stuck at 1 in the logic of start_grant
mutate "$root/rtl/apb_registers.sv" "$build/mutants/registers_grant.sv" \
  'module apb_registers (' 'module apb_registers_mutant (' \
  'store_free & request_low_seen & ~reset_flag' "store_free & request_low_seen & 1'b1" || exit 1

# its bad input, start_request_sync stuck at 1 in the same logic
mutate "$root/rtl/apb_registers.sv" "$build/mutants/registers_grant_request.sv" \
  'module apb_registers (' 'module apb_registers_mutant (' \
  'assign start_grant = start_request_sync &' "assign start_grant = 1'b1 &" || exit 1

failed=0

# a survivor must pass by induction, and its bad input must fail with a counterexample
prove() {
  local proof=$1
  local task=$2
  local want=$3
  local start=$SECONDS
  (cd "$build" && sby -j 2 -f "$proof.sby" "$task") > "$build/${proof}_$task.log" 2>&1
  local status
  status=$(grep -o 'DONE ([A-Z]*' "$build/${proof}_$task.log" | tail -1 | cut -d'(' -f2)
  echo "$proof $task: ${status:-ERROR} in $((SECONDS - start)) s, expected $want"
  if [ "$status" != "$want" ]; then
    failed=1
  elif [ "$want" = PASS ] && ! grep -q 'successful proof by k-induction' "$build/${proof}_$task.log"; then
    echo "$proof $task: passed without an induction proof"
    failed=1
  elif [ "$want" = FAIL ] && ! grep -q 'counterexample trace \[basecase\]' "$build/${proof}_$task.log"; then
    echo "$proof $task: failed without a counterexample"
    failed=1
  fi
}

# every proof, or those named on the command line
proofs=("$@")
if [ $# -eq 0 ]; then
  proofs=(regfile_clock sequencer_hold registers_grant)
fi

for proof in "${proofs[@]}"; do
  prove "$proof" survivor PASS
  prove "$proof" caught FAIL
done

exit $failed
