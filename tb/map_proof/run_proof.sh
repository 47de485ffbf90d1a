#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/map_proof}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# TASK AND TIME LIMIT IN SECONDS
tasks=(
  "proof 1800"
  "reach 900"
)

failed=0
cd "$here"
for entry in "${tasks[@]}"; do
  read -r task limit <<< "$entry"
  log="$out/$task.log"
  start=$SECONDS
  timeout "$limit" sby -f -d "$out/$task" map_proof.sby "$task" > "$log" 2>&1
  status=$?
  verdict=$(grep -o "DONE ([A-Z]*" "$log" | tail -1 | cut -c7-)
  verdict=${verdict:-NONE}
  if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
    result=ok
  else
    result=WRONG
    failed=$((failed + 1))
  fi
  printf 'map_proof %-6s %-5s exit %3d %5d s  %s\n' "$task" "$verdict" "$status" $((SECONDS - start)) "$result"
  grep -E "failed assertion|unreached cover|Unreached cover" "$log" | head -4 | sed 's/^SBY *[0-9:]* \[[^]]*\] /    /'
done

echo "$(( ${#tasks[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
