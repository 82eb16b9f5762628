#!/bin/sh
# The timing ECO's detailed route, repeated while the router stops on a pin
# without an access point (DRT-1231). Each such pin is added to
# BUILD_DIR/eco/reroute_pins.txt, and flow/eco_route.tcl removes the wires of
# its net before the next attempt. At most ECO_ROUTE_ATTEMPTS attempts.
set -u
out="$BUILD_DIR/eco"
log="$out/eco_route_attempt.log"
attempts="${ECO_ROUTE_ATTEMPTS:-3}"
: > "$out/reroute_pins.txt"
n=1
while [ "$n" -le "$attempts" ]; do
    echo "eco_route: attempt $n"
    if openroad -no_init -no_splash -exit -threads "$THREADS" flow/eco_route.tcl > "$log" 2>&1; then
        cat "$log"
        exit 0
    fi
    cat "$log"
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        echo "eco_route: the route failed for another reason"
        exit 1
    fi
    echo "$pins" >> "$out/reroute_pins.txt"
    n=$((n + 1))
done
echo "eco_route: still failing after $attempts attempts"
exit 1
