#!/bin/bash
set -uo pipefail

# Free space before CI starts. A full CI run writes up to 6.4 GB into build/ (rehearsal figures
# in the records), and a sign-off run on a full disk fails within seconds, with an error that a
# cut-off CI log may not show. So CI stops at once where build/ has less free space than it
# needs, and says so. Memory is only printed: with the layout steps side by side the machine
# used up to 35 GB in the rehearsal.
# Usage: ci_space.sh DIR MIN_FREE_GB
dir=$1
min_gb=$2
if ! [[ "$min_gb" =~ ^[0-9]+$ ]]; then
  echo "ci-space: the minimum '$min_gb' is not a whole number of GB"
  exit 1
fi
free_kb=$(df -Pk "$dir" | awk 'NR == 2 {print $4}')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
  echo "ci-space: could not read the free space of $dir from df"
  exit 1
fi
mem_kb=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
free_gb=$(awk -v k="$free_kb" 'BEGIN {printf "%.1f", k / 1048576}')
mem_gb=$(awk -v k="${mem_kb:-0}" 'BEGIN {printf "%.1f", k / 1048576}')
echo "ci-space: $free_gb GB free in $dir (at least $min_gb needed), $mem_gb GB of memory available"
if [ "$free_kb" -lt $(( min_gb * 1048576 )) ]; then
  echo "ci-space: FAILED: $dir has $free_gb GB free and CI needs at least $min_gb GB"
  exit 1
fi
