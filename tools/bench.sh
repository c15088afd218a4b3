#!/bin/bash
set -uo pipefail

# One simulation for each plusargs entry of design.json. A run passes only when its last line
# is BENCH PASS and no line says BENCH FAIL, as in sign-off.
logs=$SIM_DIR/runs
mkdir -p "$logs"
failed=0
while read -r plusargs; do
  log=$logs/$(echo "$plusargs" | tr -d '+' | tr -c 'A-Za-z0-9=\n' '_').log
  $SIM_RUN $plusargs > "$log" 2>&1
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass  $plusargs"
  else
    echo "FAIL  $plusargs  ($log)"
    failed=1
  fi
done < <(if [ -n "${BENCH_PLUSARGS:-}" ]; then
           printf '%s\n' $BENCH_PLUSARGS
         else
           python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
         fi)
exit $failed
