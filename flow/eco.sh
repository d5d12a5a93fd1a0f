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
# Usage: OPENROAD='openroad -no_init -no_splash -exit' [ECO_SHIFT=1] flow/eco.sh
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

# Runs a round's repair session, then routes it again in fresh sessions while
# its routing stops.
run_round() {
    access_file=$BUILD/$2.access.txt
    rm -f "$access_file"
    run_session "$1"
    while [ "$status" -eq 3 ]; do
        echo "ECO: round $round routes again in a fresh session"
        run_session flow/eco_route.tcl
    done
    if [ "$status" -ne 0 ]; then
        echo "ECO: round $round failed with status $status"
        exit "$status"
    fi
}

round=1
run_round flow/eco.tcl eco
round=2
run_round flow/eco.tcl eco2
# At the top (ECO_SHIFT=1), a last round repairs shift-mode hold with both
# modes loaded (flow/eco_shift.tcl), on each mode's constraints as OpenSTA
# writes them from the ECO's database and its extracted wires
# (flow/mode_sdc.tcl).
if [ "${ECO_SHIFT:-0}" = 1 ]; then
    for mode in func shift; do
        MODE=$mode SDC_STAGE=eco $OPENROAD flow/mode_sdc.tcl || exit 1
    done
    round=shift
    run_round flow/eco_shift.tcl eco_shift
fi
