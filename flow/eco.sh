#!/bin/sh
# The ECO stage's rounds (flow/eco.tcl). The first round repairs the routed
# and extracted database, the second what the first round's routing left.
# A round whose detailed routing stops on a pin without an access point ends
# with status 3, and flow/eco_route.tcl routes it again in a fresh session,
# until it routes or fails; it ends with status 3 only while attempts remain
# (eco_access_retries), so the loop ends.
# Usage: OPENROAD='openroad -no_init -no_splash -exit' flow/eco.sh
set -u
for round in 1 2; do
    status=0
    ECO_ROUND=$round $OPENROAD flow/eco.tcl || status=$?
    while [ "$status" -eq 3 ]; do
        echo "ECO: round $round routes again in a fresh session"
        status=0
        ECO_ROUND=$round $OPENROAD flow/eco_route.tcl || status=$?
    done
    if [ "$status" -ne 0 ]; then
        echo "ECO: round $round failed with status $status"
        exit "$status"
    fi
done
