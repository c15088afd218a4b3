#!/bin/bash
# Usage: trace.sh OUT_DIR OLD_RUN OLD_DEF NEW_RUN NEW_DEF [THREADS]
# Runs are sign-off folders with power/ and ir/ (for example build/signoff/prairie_cmb).
set -euo pipefail

out=$1
old_run=$2
old_def=$3
new_run=$4
new_def=$5
threads=${6:-4}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

# WORST POINTS
python3 "$here/hotspot.py" old="$old_run:$old_def" new="$new_run:$new_def" | tee "$out/hotspot.txt"

# GRID
# Drop shares only carry over between releases when the supply wiring is the same.
for def in "$old_def" "$new_def"; do
  awk '/^SPECIALNETS/,/^END SPECIALNETS/' "$def" | sha256sum
done | uniq | wc -l | grep -qx 1 || echo "WARNING: the supply nets differ between the two layouts" | tee -a "$out/hotspot.txt"

# SHARES AT EACH WORST POINT
worst_instance() {
  python3 -c "import sys; sys.path.insert(0, '$here'); import irmap; print(irmap.worst(irmap.load_run('$1'), '$2')['instance'])"
}
for rail in VDD VSS; do
  for side in old new; do
    run=${side}_run
    probe=$(worst_instance "${!run}" "$rail")
    python3 "$here/transfer.py" solve "${!run}" "$rail" "$out/$side" --probe "$probe" --threads "$threads"
    python3 "$here/transfer.py" split "${!run}" "$rail" "$out/$side/${rail}_probe.voltage.csv" "$probe"
  done
  python3 "$here/compare.py" "$new_def" "$out/old/${rail}_probe.shares.csv" "$out/new/${rail}_probe.shares.csv" \
    | tee "$out/${rail}_compare.txt"
done

# HANGING RAIL PIECES
for rail in VDD VSS; do
  python3 "$here/railseg.py" "$rail" "$old_run" "$old_def" --cells | tee "$out/${rail}_rail_old.txt"
  python3 "$here/railseg.py" "$rail" "$new_run" "$new_def" --cells | tee "$out/${rail}_rail_new.txt"
done
