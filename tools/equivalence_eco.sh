#!/usr/bin/env bash
# $1 work folder, $2 changed netlist, $3 frozen design's netlist, $4 synthesis stages of the
# patched RTL, $5 file of held registers (instance, then each output pin and its value), then
# the patched RTL's sources.
set -euo pipefail
work=$1 netlist=$2 frozen=$3 stages=$4 held=$5
shift 5
tools=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  libs+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/in "$work"/*.json "$work"/*.log "$work"/*.yaml
mkdir -p "$work/in"

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top crepe_tip "${lib_flags[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# NETLISTS
# scan_out is left out and unused spares are taken out, as in the flow's equivalence run. For
# the frozen comparison, the held registers of the change are taken out too and their output
# nets tied to the registers' reset values.
python3 "$tools/equivalence_netlists.py" "$netlist" "$work/in/net.v" > "$work/netlists.log"
python3 "$tools/equivalence_netlists.py" "$netlist" "$work/in/uncloned.v" --declone >> "$work/netlists.log"
python3 "$tools/equivalence_netlists.py" "$netlist" "$work/in/held.v" --held "$held" >> "$work/netlists.log"
python3 "$tools/equivalence_netlists.py" "$frozen" "$work/in/frozen.v" >> "$work/netlists.log"
cat "$work/netlists.log"
cp -r "$stages" "$work/in/stages"

# JOBS
# patched: the patched RTL against the changed netlist without its register copies, from reset,
# in function mode, with the patched RTL's synthesis stages as hints.
# copies: the changed netlist, as golden, acts as that one does whenever the copies power up
# like their sources.
# frozen: the changed netlist, with the held registers at their reset values, against the frozen
# design's netlist, register by register.
liberty=$(printf "'%s', " "${libs[@]}")
cd "$work"
for job in frozen patched copies; do
  sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" \
    "$tools/equivalence_$job.job" > "$job.yaml"
  result=0
  eqcheck --config "$job.yaml" > "$job.run.log" 2>&1 || result=$?
  echo "$job: $(grep -o 'Verdict: .*' "$job.run.log" | cut -c1-160)"
  if [ $result -ne 0 ]; then exit $result; fi
done
exit 0
