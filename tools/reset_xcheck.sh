#!/bin/sh
# reset_xcheck.sh rtl|netlist LOG FILE...
# Runs tests/reset_xcheck_tb.v in Poppy, which starts every register and memory unknown (four-state).
kind=$1
log=$2
shift 2
options=""
if [ "$kind" = netlist ]; then
    # cell models without their timing checks, which zero-delay cells would trip
    options="-nospecify"
fi

timeout "${SIM_TIMEOUT:-600}" poppy sim "$@" --top reset_xcheck_tb $options --threads "${SIM_THREADS:-4}" \
    > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    [ $status -eq 124 ] && echo "reset_xcheck: the $kind run timed out"
    echo "reset_xcheck: the simulator stopped the $kind run with exit $status"
    exit 1
fi
grep '^XCHECK\|beats' "$log"
if ! grep -q '^XCHECK PASS' "$log" || grep -q '^XCHECK FAIL' "$log"; then
    echo "reset_xcheck: FAIL on the $kind"
    exit 1
fi
echo "reset_xcheck: PASS on the $kind"
