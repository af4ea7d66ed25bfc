#!/bin/sh
# Usage: stage_stamps.sh check|save WORK_HOME [VARIANT]
#
# ORFS decides what to rebuild from file dates, and it does not list most
# hook scripts as inputs at all. A fresh checkout is newer than every
# database, so the flow would start again from synthesis. This script keeps
# a hash of each stage's inputs beside the results instead. "check" runs
# before the flow: a stage whose hash is unchanged has its files touched in
# their old order, so ORFS takes them as current, and the first stage whose
# hash differs is deleted with every later one. "save" runs after the flow
# and records the hash of every stage that has its database.
set -eu

# The hash covers the dont_use list, so without it no hash is right, and a
# wrong one would delete every stage.
: "${DONT_USE_CELLS:?stage_stamps.sh: DONT_USE_CELLS is not set}"

mode=$1
work=$2
variant=${3:-base}
results=$work/results/asap7/xcc_engine/$variant
logs=$work/logs/asap7/xcc_engine/$variant
stamps=$work/stamps/$variant
# A level built on top of the release settings names its own sources and
# its configuration files, the release's first.
configs=${STAMP_CONFIGS:-flow/config.mk}
sources=${STAMP_SOURCES:-rtl/*.v constraints/*.sdc}

# Text of the named capital sections of the flow configuration, and the
# content of every flow script that those sections name or that such a
# script sources.
section_inputs() {
    for section in "$@"; do
        for config in $configs; do
            awk -v want="# $section" '
                /^# [A-Z ]+$/ { inside = ($0 == want) }
                inside { print }
            ' $config
        done
    done > "$work/stamps/section.txt"
    cat "$work/stamps/section.txt"
    scripts=$(grep -o 'flow/[a-z0-9_/]*\.tcl' "$work/stamps/section.txt" | sort -u)
    sourced=$(cat $scripts /dev/null | grep -o 'flow/[a-z0-9_/]*\.tcl' | sort -u)
    cat $(echo $scripts $sourced | tr ' ' '\n' | sort -u) /dev/null
}

stage_inputs() {
    case $1 in
        1) cat $sources
           echo "$DONT_USE_CELLS"
           section_inputs SOURCES MACROS CORNERS SYNTHESIS ;;
        2) section_inputs FLOORPLAN "ROUTING LAYERS" ;;
        3) section_inputs PLACEMENT ;;
        4) section_inputs "CLOCK TREE" ;;
        5) section_inputs ROUTING ;;
        6) section_inputs FINISH ;;
    esac
}

stage_database() {
    case $1 in
        1) echo 1_synth.odb ;;
        2) echo 2_floorplan.odb ;;
        3) echo 3_place.odb ;;
        4) echo 4_cts.odb ;;
        5) echo 5_route.odb ;;
        6) echo 6_final.odb ;;
    esac
}

# Oldest first, so that touching keeps the order in which ORFS made them.
# The kernel stamps files in coarse ticks, so files written in one tick
# share a date and are ordered by name, which follows the ORFS step number.
stage_files() {
    extra=""
    [ "$1" = 1 ] && extra="$results/mem.json $results/clock_period.txt"
    [ "$1" = 5 ] && extra="$results/route.guide"
    for file in $results/$1_* $logs/$1_* $extra; do
        [ -e "$file" ] && stat -c '%.9Y %n' "$file"
    done | sort -k1,1n -k2,2 | cut -d' ' -f2-
}

# Touched files get dates 10 ms apart from the next whole second on, so
# that no two share a tick, every later stage stays newer than every earlier
# one, and all are newer than a checkout made just before. The check then
# waits until those dates have passed, so that make finds none in the future.
touch_step=0
touch_start=$(( $(date +%s) + 1 ))
touch_in_order() {
    for file in "$@"; do
        touch_step=$((touch_step + 1))
        seconds=$((touch_start + touch_step / 100))
        milliseconds=$(printf '%03d' $(( (touch_step % 100) * 10 )))
        touch -d "@$seconds.$milliseconds" "$file"
    done
}

mkdir -p "$stamps"
previous=""
for stage in 1 2 3 4 5 6; do
    hash=$( (echo "$previous"; stage_inputs $stage) | sha256sum | cut -d' ' -f1)
    previous=$hash
    database=$results/$(stage_database $stage)
    case $mode in
        check)
            if [ -f "$database" ] && [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ]; then
                touch_in_order $(stage_files $stage)
                echo "stage $stage: inputs unchanged, kept"
            else
                for later in $(seq $stage 6); do
                    rm -f $(stage_files $later) "$stamps/$later"
                done
                echo "stage $stage: inputs changed or no database, rebuilt from here"
                break
            fi ;;
        save)
            if [ -f "$database" ]; then
                echo "$hash" > "$stamps/$stage"
            else
                rm -f "$stamps/$stage"
                break
            fi ;;
        *)
            echo "usage: $0 check|save WORK_HOME [VARIANT]" >&2
            exit 2 ;;
    esac
done
rm -f "$work/stamps/section.txt"
if [ "$mode" = check ] && [ $touch_step -gt 0 ]; then
    sleep $(( touch_step / 100 + 2 ))
fi
