#!/bin/bash
# keeps each stage's results only while the content of its inputs and of every earlier stage's inputs is unchanged
# a new checkout gives every file a new date, so make's own dates cannot tell
set -euo pipefail
work=$1
mkdir -p "$work"

declare -A inputs=(
    [1]="rtl/*.v constraints/*.sdc flow/config.mk flow/auckland_tic.sdc"
    [2]="flow/settings/floorplan.mk flow/io.tcl flow/floorplan.tcl flow/pdn.tcl flow/rows.tcl flow/scan.tcl"
    [3]="flow/settings/place.mk flow/regions.tcl flow/clock.tcl flow/place_repair.tcl"
    [4]="flow/settings/cts.mk flow/trunk.tcl flow/post_cts.tcl"
    [5]="flow/settings/route.mk flow/route_*.tcl"
    [6]="flow/settings/finish.mk flow/finish_*.tcl"
)

sum=""
stale=0
for stage in 1 2 3 4 5 6; do
    files=$(ls -1 ${inputs[$stage]} 2>/dev/null | sort || true)
    sum=$( (echo "$sum"; for file in $files; do echo "$file"; cat "$file"; done) | sha1sum | cut -d' ' -f1)
    if [ "$stale" = 0 ] && [ "$(cat "$work/stage$stage.sha1" 2>/dev/null)" != "$sum" ]; then
        stale=$stage
        echo "flow: inputs of stage $stage changed, its results and later ones are removed"
    fi
    if [ "$stale" != 0 ]; then
        if [ "$stage" = 1 ]; then
            rm -rf "$work/objects"
        fi
        find "$work/results" "$work/logs" "$work/reports" -name "${stage}_*" -delete 2>/dev/null || true
    fi
    echo "$sum" > "$work/stage$stage.sha1"
done

# kept results get dates in stage order, so that make sees them as current
for folder in objects results logs reports; do
    if [ -d "$work/$folder" ]; then
        find "$work/$folder" -type f
    fi
done | sort | xargs -r touch
