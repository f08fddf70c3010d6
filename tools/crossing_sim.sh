#!/bin/sh
# crossing_sim.sh LOG BOUNDS FILE...
# Runs tests/crossing_delay_tb.v in Poppy with the plusargs that tests/crossing_bounds.tcl wrote to
# BOUNDS: the register port's crossing wires at the delays that the functional constraints allow.
log=$1
bounds=$2
shift 2
plusargs=$(cat "$bounds") || { echo "crossing: cannot read $bounds"; exit 1; }
if [ -z "$plusargs" ]; then
    echo "crossing: no bounds in $bounds"
    exit 1
fi

# shellcheck disable=SC2086
timeout "${SIM_TIMEOUT:-600}" poppy sim "$@" --top crossing_delay_tb --threads "${SIM_THREADS:-4}" $plusargs \
    > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    [ $status -eq 124 ] && echo "crossing: the run timed out"
    echo "crossing: the simulator stopped the run with exit $status"
    exit 1
fi
grep '^crossing_delay_tb:\|^CROSSING SET\|^CROSSING PASS\|^CROSSING FAIL' "$log"
if ! grep -q '^CROSSING PASS' "$log" || grep -q '^CROSSING FAIL\|^CROSSING MISS' "$log"; then
    echo "crossing: FAIL, misses in $log"
    exit 1
fi
echo "crossing: PASS"
