#!/usr/bin/env bash
# Flow input stamp
#
# Usage: input_stamp.sh WORK GROUP FIRST_STAGE FILE...
#
# Keeps the flow's results whose inputs are unchanged, whatever the files'
# dates, and clears those that follow from changed inputs. The inputs come in
# groups: the front group (synthesis to placement) clears every result from
# stage 1 on, the back group (the clock tree) from stage 4 on, the route
# group (global routing to the GDS) from stage 5 on. Each group's stamp
# holds the hash of its files' content.
set -euo pipefail

work=$1
group=$2
first=$3
shift 3
stamp=$work/inputs.$group.sha256

# Hash the content of every input, in a fixed order
current=$(for file in "$@"; do sha256sum "$file"; done | sha256sum | cut -d' ' -f1)

mkdir -p "$work"

# A fresh checkout dates every source now, which would make the flow start
# again from synthesis, so all results get one common date.
now=$(date +%s)
find "$work" -type f -exec touch -d "@$now" {} +

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
    echo "flow inputs ($group) unchanged: keeping the results of stages $first on"
    exit 0
fi

# Clear the results of this group's stages and of every later one, with the
# later groups' stamps
for folder in results logs reports objects; do
    if [ -d "$work/$folder" ]; then
        find "$work/$folder" -type f -name "[$first-9]_*" -delete
    fi
done
if [ "$first" -le 1 ]; then
    rm -rf "$work/results" "$work/logs" "$work/objects" "$work/reports"
    rm -f "$work"/inputs.*.sha256
fi
for later in "$work"/inputs.*.sha256; do
    if [ -f "$later" ] && [ "$(cat "$later.first" 2>/dev/null || echo 0)" -gt "$first" ]; then
        rm -f "$later" "$later.first"
    fi
done
echo "$current" > "$stamp"
echo "$first" > "$stamp.first"
echo "flow inputs ($group) changed: results of stages $first on cleared in $work"
