#!/usr/bin/env bash
# Flow input stamp
#
# Usage: input_stamp.sh WORK GROUP FIRST FILE...
#
# Keeps the flow's results whose inputs are unchanged, whatever the files'
# dates, and clears those that follow from changed inputs. The inputs come in
# groups, each with the first stage or step that it feeds: FIRST is a stage
# (5, for 5_1_grt on) or a stage and step (5_3, for 5_3_fillcell on). A
# changed group clears the results, logs, reports and objects of its first
# stage or step and of every later one, with the later groups' stamps. Each
# group's stamp holds the hash of its files' content.
set -euo pipefail

work=$1
group=$2
first=$3
shift 3
stamp=$work/inputs.$group.sha256

# Order of a stage or step: 5 gives 50, 5_3 gives 53
order() {
    local stage=${1%%_*} step=0
    if [ "$1" != "$stage" ]; then
        step=${1#*_}
    fi
    echo $((stage * 10 + step))
}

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
stage=${first%%_*}
for folder in results logs reports objects; do
    if [ ! -d "$work/$folder" ]; then
        continue
    fi
    if [ "$first" = "$stage" ]; then
        find "$work/$folder" -type f -name "[$stage-9]_*" -delete
    else
        # From a step on: that step and the later ones of its stage, the
        # stage's own copies of its last step (5_route.odb), and every
        # later stage
        find "$work/$folder" -type f -name "${stage}_[${first#*_}-9]_*" -delete
        if [ "$folder" = results ]; then
            find "$work/$folder" -type f -name "${stage}_[a-z]*" -delete
        fi
        if [ "$stage" -lt 9 ]; then
            find "$work/$folder" -type f -name "[$((stage + 1))-9]_*" -delete
        fi
    fi
done
if [ "$first" = 1 ]; then
    rm -rf "$work/results" "$work/logs" "$work/objects" "$work/reports"
    rm -f "$work"/inputs.*.sha256
fi
for later in "$work"/inputs.*.sha256; do
    if [ -f "$later" ] && [ "$(order "$(cat "$later.first" 2>/dev/null || echo 0)")" -gt "$(order "$first")" ]; then
        rm -f "$later" "$later.first"
    fi
done
echo "$current" > "$stamp"
echo "$first" > "$stamp.first"
echo "flow inputs ($group) changed: results of stages $first on cleared in $work"
