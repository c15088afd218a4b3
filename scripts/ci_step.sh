#!/bin/bash
set -uo pipefail

# One CI step into its own log. The step's result goes to CI_DIR/steps.txt and the log is shown
# when the step ends, one log at a time. The script itself always exits 0, so that later steps
# still run, and make test judges the results.
step=$1
log=$CI_DIR/$step.log
start=$(date +%s)
if make --no-print-directory "$step" > "$log" 2>&1 && ! grep -q "Nothing to be done for '$step'" "$log"; then
  result=passed
else
  result=FAILED
fi
seconds=$(( $(date +%s) - start ))
{
  flock 9
  echo "$step $result $seconds $start" >> "$CI_DIR/steps.txt"
  echo "=== $step: $result in $seconds s"
  cat "$log"
  if [ "$result" = FAILED ]; then
    echo "=== $step: at its end, $(df -Pk build | awk 'NR == 2 {printf "%.1f GB", $4 / 1048576}') free in build/," \
      "$(awk '/^MemAvailable:/ {printf "%.1f GB", $2 / 1048576}' /proc/meminfo) of memory available"
  fi
} 9> "$CI_DIR/print.lock"
