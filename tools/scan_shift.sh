#!/bin/bash
set -uo pipefail

if [ ! -f "$SCAN_NETLIST" ]; then
  echo "SCAN FAIL: no netlist $SCAN_NETLIST"
  exit 1
fi

# Scan flops counted from the netlist text, not from the stitcher's report. Spare flops are the
# one exception beside the reset synchronizers (which are not scan cells): they stay off the chains
# unless a metal-only change list stitches them (SCAN_CHANGES).
flops=$(grep -E '^\s*SDFHx[1-4]_ASAP7_75t_(L|SL|R)\s' "$SCAN_NETLIST" | grep -cvE '^\s*\S+\s+spare_')
spare_names=$(grep -E '^\s*SDFHx[1-4]_ASAP7_75t_(L|SL|R)\s+spare_' "$SCAN_NETLIST" | awk '{print $2}')
spares=$(echo "$spare_names" | grep -c .)
stitched=0
if [ -n "${SCAN_CHANGES:-}" ]; then
  if ! listed=$(python3 scripts/scan_changes.py "$SCAN_CHANGES"); then
    echo "SCAN FAIL: change list $SCAN_CHANGES unread"
    exit 1
  fi
  for name in $listed; do
    if ! echo "$spare_names" | grep -qxF "$name"; then
      echo "SCAN FAIL: $SCAN_CHANGES stitches $name, which is no spare flop of $SCAN_NETLIST"
      exit 1
    fi
    stitched=$(( stitched + 1 ))
  done
  echo "$SCAN_CHANGES: $stitched spare flops stitched:" $listed
fi
flops=$(( flops + stitched ))
echo "$SCAN_NETLIST: $(( spares - stitched )) spare flops left off the chains"
margin=256
cycles=$(( flops / 8 + 2 * margin ))
echo "$SCAN_NETLIST: $flops scan flops, $cycles shift cycles"

mkdir -p "$(dirname "$SCAN_LOG")"
start=$SECONDS
timeout "$SCAN_TIMEOUT" $SCAN_SIM +flops=$flops +stitched=$stitched +cycles=$cycles > "$SCAN_LOG" 2>&1
status=$?
grep -E '^chain|^scan flops|^clk chains' "$SCAN_LOG"
echo "simulation exit $status after $(( SECONDS - start )) s ($SCAN_LOG)"

if [ $status -eq 0 ] && [ "$(grep -cx 'SCAN PASS' "$SCAN_LOG")" -eq 1 ] && ! grep -q 'SCAN FAIL' "$SCAN_LOG"; then
  echo "SCAN PASS"
  exit 0
fi
[ $status -eq 124 ] && echo "time-out after $SCAN_TIMEOUT s"
echo "SCAN FAIL"
exit 1
