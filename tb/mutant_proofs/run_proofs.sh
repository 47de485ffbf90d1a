#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/proofs}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# SETUP, TASK, EXPECTED VERDICT AND TIME LIMIT IF NOT 900 S
checks=(
  "config_tracker_enable_reset proof PASS"
  "config_tracker_enable_reset reach PASS"
  "config_tracker_enable_reset bad FAIL"
  "config_tracker_enable_reset proof_8k PASS"
  "config_tracker_enable_reset reach_8k PASS"
  "config_tracker_enable_reset bad_8k FAIL"
  "config_tracker_enable_read proof PASS"
  "config_tracker_enable_read reach PASS"
  "config_tracker_enable_read bad FAIL"
  "ingress_rec_framing_every_cycle proof PASS"
  "ingress_rec_framing_every_cycle bad FAIL"
  "tracker_scan_centre_bit23 proof PASS"
  "tracker_scan_centre_bit23 bad FAIL"
  "tracker_scan_centre_bit23 proof_8k PASS"
  "tracker_scan_centre_bit23 bad_8k FAIL"
  "tracker_frame_end_spacing proof PASS"
  "tracker_frame_end_spacing bad FAIL"
  "config_geometry_range proof PASS"
  "config_geometry_range bad FAIL"
  "tracker_window_timing proof PASS"
  "tracker_window_timing bad FAIL"
  "linebuf_column_window proof PASS"
  "linebuf_column_window bad FAIL"
  "ingress_slot_valid_always base PASS"
  "ingress_slot_valid_always bad FAIL"
  "ingress_slot_valid_always bad_window FAIL"
  "ingress_monitor_end_enable proof PASS"
  "ingress_monitor_end_enable reach PASS"
  "ingress_monitor_end_enable bad FAIL"
  "tracker_report_hold_monitor proof PASS"
  "tracker_report_hold_monitor reach PASS"
  "tracker_report_hold_monitor bad FAIL"
  "config_monitor_reset proof PASS"
  "config_monitor_reset reach PASS"
  "config_monitor_reset bad FAIL"
  "config_monitor_reset bad_frame FAIL"
  "config_monitor_reset bad_hold FAIL"
)

passed=0
failed=0
cd "$here"
for check in "${checks[@]}"; do
  read -r setup task expected limit <<< "$check"
  work="$out/${setup}_$task"
  start=$SECONDS
  timeout "${limit:-900}" sby -f -d "$work" "$setup.sby" "$task" > "$work.log" 2>&1
  verdict=$(grep -o "DONE ([A-Z]*" "$work.log" | tail -1 | cut -c7-)
  verdict=${verdict:-NONE}
  if [ "$verdict" = "$expected" ]; then
    passed=$((passed + 1))
    result=ok
  else
    failed=$((failed + 1))
    result=WRONG
  fi
  printf '%-34s %-6s %-5s expected %-5s %4d s  %s\n' "$setup" "$task" "$verdict" "$expected" \
    $((SECONDS - start)) "$result"
  grep -E "successful proof|failed assertion|reached cover" "$work.log" | head -2 | sed 's/^SBY *[0-9:]* \[[^]]*\] /    /'
done

# The gap slots lemma's induction step runs in groups (run_split.sh), and once with a false
# assertion in group 12, which must fail there.
start=$SECONDS
if "$here/run_split.sh" "$out/ingress_slot_valid_always_split" "${SPLIT_JOBS:-8}" > "$out/ingress_slot_valid_always_split.log" 2>&1; then
  passed=$((passed + 1)); result=ok; verdict=PASS
else
  failed=$((failed + 1)); result=WRONG; verdict=FAIL
fi
printf '%-34s %-6s %-5s expected %-5s %4d s  %s\n' ingress_slot_valid_always split "$verdict" PASS \
  $((SECONDS - start)) "$result"
tail -1 "$out/ingress_slot_valid_always_split.log" | sed 's/^/    /'
start=$SECONDS
if BAD_SPLIT=1 "$here/run_split.sh" "$out/ingress_slot_valid_always_split_bad" 1 12 > "$out/ingress_slot_valid_always_split_bad.log" 2>&1; then
  failed=$((failed + 1)); result=WRONG; verdict=PASS
elif grep -q "^group 12  *FAIL " "$out/ingress_slot_valid_always_split_bad/results.txt"; then
  passed=$((passed + 1)); result=ok; verdict=FAIL
else
  failed=$((failed + 1)); result=WRONG; verdict=NONE
fi
printf '%-34s %-6s %-5s expected %-5s %4d s  %s\n' ingress_slot_valid_always split_bad "$verdict" FAIL \
  $((SECONDS - start)) "$result"
grep -h "Assert failed" "$out"/ingress_slot_valid_always_split_bad/g12.log | head -1 | sed 's/^ *##[ 0-9:]*/    /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
