#!/bin/bash
set -euo pipefail
stamp=$1
shift

hash=$(for file in "$@"; do
  printf '%s ' "$file"
  sha256sum <"$file"
done | sha256sum | cut -d ' ' -f 1)

# an unchanged stamp keeps its date, so make reruns a stage only when its inputs change in content
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp"
