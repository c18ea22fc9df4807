#!/usr/bin/env bash
# Flow input stamp
set -euo pipefail

work=$1
shift
stamp=$work/inputs.sha256

# Hash the content of every input, in a fixed order
current=$(for file in "$@"; do sha256sum "$file"; done | sha256sum | cut -d' ' -f1)

# Keep results whose inputs are unchanged, whatever the files' dates
# A fresh checkout dates every source now, which would make the flow start
# again from synthesis, so all results get one common date instead.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
    now=$(date +%s)
    find "$work" -type f -exec touch -d "@$now" {} +
    echo "flow inputs unchanged: keeping the results in $work"
    exit 0
fi

# Start again from synthesis when any input changed
rm -rf "$work/results" "$work/logs" "$work/objects" "$work/reports"
mkdir -p "$work"
echo "$current" > "$stamp"
echo "flow inputs changed: results in $work cleared"
