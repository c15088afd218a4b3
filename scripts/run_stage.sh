#!/bin/bash
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

digest=$(for file in "${inputs[@]}"; do
  if [ -d "$file" ]; then
    find "$file" -type f | sort | xargs sha256sum
  elif [ -e "$file" ]; then
    sha256sum "$file"
  else
    echo "missing input: $file" >&2
    exit 1
  fi
done | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $output"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
if [ ! -e "$output" ]; then
  echo "stage left no $output" >&2
  exit 1
fi
echo "$digest" > "$stamp"
