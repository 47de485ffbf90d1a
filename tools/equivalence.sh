#!/usr/bin/env bash
set -euo pipefail
work=$1 netlist=$2 uncloned=$3 stages=$4
shift 4
tools=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  libs+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/in "$work"/*.json "$work"/*.log "$work"/*.yaml
mkdir -p "$work/in"

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the netlists, so it is compared in none.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top crepe_tip "${lib_flags[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# NETLISTS
strip_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body)
open(sys.argv[2], "w").write(head + sep + body)
PY
}
# Unused spare cells are taken out of the flow's netlist. Their outputs reach nothing, and the
# checker counts a spare flop's tied clock as a second clock and stops undecided (control hazard).
# A spare that a metal-only ECO has used drives a net of the design and stays, with the tie cells
# that it still reads.
strip_spares() {
  python3 - "$1" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
outputs = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
pattern = re.compile(r"^\s*(\S+)\s+(\\?spare_\S+)\s*\((.*?)\);\n", re.S | re.M)
spares = {}
for match in pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    spares[match.group(2)] = (match, pins)
def drives_design(pins):
    return any(pin in outputs and net.strip() and not net.strip().lstrip("\\").startswith("spare_") for pin, net in pins.items())
kept = {name for name, (match, pins) in spares.items() if drives_design(pins)}
read = {net.strip() for name in kept for pin, net in spares[name][1].items() if pin not in outputs}
kept |= {name for name, (match, pins) in spares.items()
         if any(pin in outputs and net.strip() in read for pin, net in pins.items())}
removed = [spares[name][0] for name in spares if name not in kept]
for match in sorted(removed, key=lambda m: m.start(), reverse=True):
    text = text[:match.start()] + text[match.end():]
open(path, "w").write(text)
print(f"equivalence: {len(removed)} unused spare cells left out, {len(kept)} spare cells kept")
PY
}
strip_scan_out "$netlist" "$work/in/net.v"
strip_spares "$work/in/net.v"
strip_scan_out "$uncloned" "$work/in/uncloned.v"
cp -r "$stages" "$work/in/stages"

# JOBS
# The RTL is proved against the stitched netlist before cloning, with the synthesis stages as
# hints; the flow's netlist, as golden, is then proved to act as that one does whenever the
# copies power up like their sources.
liberty=$(printf "'%s', " "${libs[@]}")
cd "$work"
status=0
for job in rtl copies; do
  sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" \
    "$tools/equivalence_$job.job" > "$job.yaml"
  result=0
  eqcheck --config "$job.yaml" > "$job.run.log" 2>&1 || result=$?
  echo "$job: $(grep -o 'Verdict: .*' "$job.run.log" | cut -c1-160)"
  if [ $result -ne 0 ]; then status=$result; fi
done
exit $status
