#!/bin/bash
# keeps each stage's results only while the content of its inputs and of every earlier stage's inputs is unchanged
# a new checkout gives every file a new date, so make's own dates cannot tell
set -euo pipefail
work=$1
mkdir -p "$work"

declare -A inputs=(
    [1]="rtl/*.v constraints/*.sdc flow/config.mk flow/auckland_tic.sdc flow/tech_lef.py"
    [2]="flow/settings/floorplan.mk flow/io.tcl flow/floorplan.tcl flow/pdn.tcl flow/rows.tcl flow/scan.tcl"
    [3]="flow/settings/place.mk flow/regions.tcl flow/clock.tcl flow/ports.tcl flow/place_repair.tcl"
    [4]="flow/settings/cts.mk flow/trunk.tcl flow/post_cts.tcl"
    [5]="flow/settings/route.mk flow/route_ndr.tcl flow/route_trunk.tcl"
    [53]="flow/route_eco.tcl flow/route_eco_rc.tcl flow/clock_balance.tcl"
    [6]="flow/settings/finish.mk flow/finish_*.tcl"
)

# the route ECO runs in the fill step (5_3), after detailed routing, and its results are copied to 5_route
declare -A patterns=([53]="5_3_* 5_route*")

sum=""
stale=0
for stage in 1 2 3 4 5 53 6; do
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
        read -r -a names <<< "${patterns[$stage]:-${stage}_*}"
        for pattern in "${names[@]}"; do
            find "$work/results" "$work/logs" "$work/reports" -name "$pattern" -delete 2>/dev/null || true
        done
    fi
    echo "$sum" > "$work/stage$stage.sha1"
done

# kept results get dates in the order the flow makes them, so that make sees them as current:
# the objects, then the files of no stage (the synthesis period among them), then each stage's files,
# where the final report's files come before the merged GDS, which reads them
{
    if [ -d "$work/objects" ]; then
        find "$work/objects" -type f | awk '{ print "0\t" $0 }'
    fi
    for folder in results logs reports; do
        if [ -d "$work/$folder" ]; then
            find "$work/$folder" -type f
        fi
    done | awk -F/ '{
        name = $NF
        if (name !~ /^[1-6]_/) { print "1\t" $0; next }
        sub(/^6_report/, "6_2_report", name)
        sub(/^6_1_merge/, "6_8_merge", name)
        sub(/^6_final\.gds/, "6_9_final.gds", name)
        sub(/^6_final/, "6_3_final", name)
        print "2" name "\t" $0
    }'
} | LC_ALL=C sort -t "$(printf '\t')" -k1,1 | cut -f2 | xargs -r touch
