#!/usr/bin/env bash
set -euo pipefail
work=$1 netlist=$2 uncloned=$3 stages=$4
shift 4
tools=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
# The block is crepe_tip unless EQUIV_TOP names another, with its macros and defines.
top=${EQUIV_TOP:-crepe_tip}
macros=${EQUIV_MACROS:-RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
define_flags=()
for define in ${EQUIV_DEFINES:-}; do define_flags+=(-D "$define"); done
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libs+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/in "$work"/*.json "$work"/*.log "$work"/*.yaml
mkdir -p "$work/in"

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# NETLISTS
# scan_out is tied low in the RTL and driven by the chains in the netlists, so it is compared in
# none, and unused spare cells are taken out of the flow's netlist.
python3 "$tools/equivalence_netlists.py" "$netlist" "$work/in/net.v"
python3 "$tools/equivalence_netlists.py" "$uncloned" "$work/in/uncloned.v" --keep-spares > /dev/null
cp -r "$stages" "$work/in/stages"

# JOBS
# The RTL is proved against the stitched netlist before cloning, with the synthesis stages as
# hints; the flow's netlist, as golden, is then proved to act as that one does whenever the
# copies power up like their sources.
liberty=$(printf "'%s', " "${libs[@]}")
cd "$work"
status=0
for job in rtl copies; do
  sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" -e "s|@TOP@|$top|" \
    "$tools/equivalence_$job.job" > "$job.yaml"
  result=0
  eqcheck --config "$job.yaml" > "$job.run.log" 2>&1 || result=$?
  echo "$job: $(grep -o 'Verdict: .*' "$job.run.log" | cut -c1-160)"
  if [ $result -ne 0 ]; then status=$result; fi
done
exit $status
