#!/bin/sh
# The release run of 'make signoff': the levels' builds and own checks one after another in the
# background, and the sign-off runs one at a time, each as soon as its level's own checks have
# ended. A whole sign-off run takes up to 30 GB on a 48 GB machine (three side by side were
# killed for memory), so no two run at once; a build beside one takes a few GB.
#
# usage: release_signoff.sh FLOW_DIR "OWN_CHECKS" "GOAL ..." "LEVEL:GOAL ..." [SIGNOFF_ARGS...]
# Release 1.0's own checks run first, then the goals in their order. Each level's sign-off waits for
# the end of its GOAL: 'own' for release 1.0's own checks, or one of the goals.
set -u
flow_dir=$1
own_checks=$2
goals=$3
levels=$4
shift 4

status_of() {
    if [ "$1" = own ]; then echo "$flow_dir/own_checks.status"; else echo "$flow_dir/$1_own_checks.status"; fi
}

mkdir -p "$flow_dir"
for goal in own $goals; do
    rm -f "$(status_of "$goal")"
done
for pair in $levels; do
    rm -f "$flow_dir/${pair%%:*}_signoff.status" "$flow_dir/${pair%%:*}_signoff.log"
done

(
    make -k --no-print-directory $own_checks
    echo $? > "$flow_dir/own_checks.tmp" && mv "$flow_dir/own_checks.tmp" "$(status_of own)"
    for goal in $goals; do
        make -k --no-print-directory "$goal"
        echo $? > "$flow_dir/$goal.tmp" && mv "$flow_dir/$goal.tmp" "$(status_of "$goal")"
    done
) &
builds=$!

for pair in $levels; do
    level=${pair%%:*}
    status=$(status_of "${pair#*:}")
    while [ ! -f "$status" ]; do
        if ! kill -0 $builds 2>/dev/null && [ ! -f "$status" ]; then
            echo "the builds ended before $status was written" > "$flow_dir/${level}_signoff.log"
            break
        fi
        sleep 15
    done
    if [ -f "$status" ]; then
        date -u +"%F %T start" > "$flow_dir/${level}_signoff.time"
        signoff run "signoff/$level.toml" "$@" > "$flow_dir/${level}_signoff.log" 2>&1
        echo $? > "$flow_dir/${level}_signoff.status"
        date -u +"%F %T end" >> "$flow_dir/${level}_signoff.time"
    else
        echo 1 > "$flow_dir/${level}_signoff.status"
    fi
done
wait $builds
