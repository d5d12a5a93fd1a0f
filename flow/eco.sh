#!/bin/sh
# The ECO stage's rounds (flow/eco.tcl). The first round repairs the routed
# and extracted database, the second what the first round's own routing left.
# A round whose detailed routing stops on a pin without an access point ends
# with status 3, and flow/eco_route.tcl routes it again in a fresh session,
# until it routes or fails; it ends with status 3 only while attempts remain
# (eco_access_retries), so the loop ends. A round whose router leaves a net
# open ends with status 4: the router prints that net's name outside the
# session's logger, so it is read here from the session's output and
# recorded as "net NAME", and the round is routed again in the same way.
# Usage: OPENROAD='openroad -no_init -no_splash -exit' flow/eco.sh
set -u
session_log=$BUILD/logs/eco.session.log

run_session() {
    status=0
    ECO_ROUND=$round $OPENROAD "$1" > "$session_log" 2>&1 || status=$?
    cat "$session_log"
    if [ "$status" -eq 4 ]; then
        net=$(sed -n 's/^Error: checkConnectivity break, net \([^ ]*\)$/\1/p' "$session_log" | head -n 1)
        if [ -z "$net" ]; then
            echo "ECO: round $round: the router left a net open, and its name is not in the output"
            return
        fi
        echo "ECO: round $round: the router left net $net open"
        echo "net $net" >> "$access_file"
        status=3
    fi
}

for round in 1 2; do
    if [ "$round" -eq 1 ]; then
        access_file=$BUILD/eco.access.txt
    else
        access_file=$BUILD/eco$round.access.txt
    fi
    rm -f "$access_file"
    run_session flow/eco.tcl
    while [ "$status" -eq 3 ]; do
        echo "ECO: round $round routes again in a fresh session"
        run_session flow/eco_route.tcl
    done
    if [ "$status" -ne 0 ]; then
        echo "ECO: round $round failed with status $status"
        exit "$status"
    fi
done
