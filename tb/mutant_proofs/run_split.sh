#!/usr/bin/env bash
# Split induction step of the gap slots lemma (ingress_slot_valid_always).
#
# The lemma's assertions are 1-inductive, but one solver call on all of them did not end within
# hours. This script proves the same induction step in parts. Each part starts from an arbitrary
# state (no initial values), assumes every assertion of the lemma in that first step, and checks
# one group of assertions in the second step. If every group holds after one step from any state
# that satisfies all assertions, the whole set does, so the parts together are the induction
# step. The base case is the lemma's own bounded task from reset ("base" in the .sby file).
#
# The lemma selects the checked group with its input check_group when compiled with SPLIT: 0
# checks every group, g checks group g only. A constraints file fixes check_group to 0 in the
# first step and to g in the second.
#
# usage: run_split.sh [OUTDIR] [JOBS] [GROUPS...]
#   OUTDIR  default build/proofs/split
#   JOBS    parallel solver runs, default 8
#   GROUPS  default: every group of the lemma (1, 2, 7 to 13, and 16 to 47 for the line
#           memories, 8 entries each)
# With BAD_SPLIT=1 in the environment the lemma gets one false assertion in group 12, and the
# script must then report that group as failed.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/proofs/split}
jobs=${2:-8}
shift $(( $# > 2 ? 2 : $# ))
groups=("$@")
if [ ${#groups[@]} -eq 0 ]; then
  groups=(1 2 7 8 9 10 11 12 13 $(seq 16 47))
fi
limit=${SPLIT_LIMIT:-3600}
defines="-DFORMAL_MEMORY -DSPLIT"
if [ "${BAD_SPLIT:-0}" = 1 ]; then
  defines="$defines -DBAD_SPLIT"
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/g*.log "$out"/g*.smtc "$out"/g*.vcd "$out/results.txt"
rtl=$here/../../rtl
cp "$here/formal_cells.sv" "$rtl/tip_pkg.sv" "$rtl/tip_clock_gate.sv" "$rtl/tip_sram_2p_256x32.sv" \
   "$rtl/tip_sram_2p_256x16.sv" "$rtl/tip_ingress.sv" "$rtl/tip_linebuf.sv" \
   "$here/formal_column_window.sv" "$here/ingress_slot_valid_always.sv" "$out/"
cd "$out"

# The model is prepared as the proof tasks prepare theirs: clock gates and memories kept, every
# register free at the start, and assumptions applied in every step.
cat > model.ys <<EOF
read_slang $defines --top ingress_slot_valid_always_lemma formal_cells.sv tip_pkg.sv tip_clock_gate.sv tip_sram_2p_256x32.sv tip_sram_2p_256x16.sv tip_ingress.sv tip_linebuf.sv formal_column_window.sv ingress_slot_valid_always.sv
prep -top ingress_slot_valid_always_lemma
hierarchy -smtcheck
rename -witness
scc -select; simplemap; select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean
hierarchy -smtcheck
delete */t:\$print
formalff -assume
dffunmap
write_smt2 -wires model.smt2
EOF
if ! yosys -ql model.log model.ys; then
  echo "model: FAILED, see $out/model.log"
  exit 2
fi

for g in "${groups[@]}"; do
  printf 'state 0\nassume (= [check_group] #b000000)\nstate 1\nassume (= [check_group] #b%s)\n' \
    "$(for b in 5 4 3 2 1 0; do printf '%d' $(( (g >> b) & 1 )); done)" > "g$g.smtc"
done

# -t 1:2 builds steps 0 and 1 and checks step 1; --assume-skipped 0 assumes the assertions in
# step 0; --noinit leaves the start state free.
check_group() {
  local g=$1 start=$SECONDS
  timeout "$limit" yosys-smtbmc -s yices --presat --unroll --noprogress --noinit --assume-skipped 0 \
    -t 1:2 --smtc "g$g.smtc" --dump-vcd "g$g.vcd" model.smt2 > "g$g.log" 2>&1
  local rc=$? verdict
  if grep -q "Status: PASSED" "g$g.log"; then
    verdict=PASS
  elif grep -q "Status: FAILED" "g$g.log"; then
    verdict=FAIL
  else
    verdict="NONE(rc=$rc)"
  fi
  printf 'group %-3s %-12s %5d s\n' "$g" "$verdict" $((SECONDS - start)) >> results.txt
}
export -f check_group
export limit
printf '%s\n' "${groups[@]}" | xargs -P "$jobs" -I{} bash -c 'check_group {}'

sort -n -k2 results.txt
passed=$(grep -c " PASS " results.txt)
echo "$passed of ${#groups[@]} groups passed"
grep -h "Assert failed" g*.log | sed 's/^ *##[ 0-9:]*//' | head -5
[ "$passed" -eq "${#groups[@]}" ]
