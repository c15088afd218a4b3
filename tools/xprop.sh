#!/bin/bash
set -uo pipefail

mkdir -p "$XPROP_DIR"
failed=0
for design in rtl netlist; do
  log=$XPROP_DIR/xprop_$design.log
  if [ $design = rtl ]; then
    run=$XPROP_RTL_SIM
  else
    run=$XPROP_NETLIST_SIM
    if [ ! -f "$XPROP_NETLIST" ]; then
      echo "FAIL  $design  (no netlist $XPROP_NETLIST)"
      failed=1
      continue
    fi
  fi

  start=$SECONDS
  timeout "$XPROP_TIMEOUT" $run > "$log" 2>&1
  status=$?
  seconds=$(( SECONDS - start ))

  # Pass only on exit code 0, one XPROP PASS line and no XPROP FAIL
  if [ $status -eq 0 ] && [ "$(grep -cx 'XPROP PASS' "$log")" -eq 1 ] && ! grep -q 'XPROP FAIL' "$log"; then
    echo "pass  $design  ${seconds} s"
  else
    [ $status -eq 124 ] && echo "time-out after $XPROP_TIMEOUT s"
    grep -E 'unknown|cycles checked|did not reach|error' "$log" | head -n 12
    echo "FAIL  $design  exit $status  ${seconds} s  ($log)"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "XPROP PASS"
else
  echo "XPROP FAIL"
fi
exit $failed
