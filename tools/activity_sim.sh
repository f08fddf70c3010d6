#!/bin/sh
# activity_sim.sh TEST LOG VCD PERIOD_NS FILE...
# Runs one test of the testbench on a netlist in Poppy, four-state with the cell models and no timing,
# with the core clock at PERIOD_NS, and dumps the activity that the generated top selects.
test=$1
log=$2
vcd=$3
period_ns=$4
shift 4

case "$period_ns" in
    ''|*[!0-9.]*) echo "activity: no core clock period for test=$test (got '$period_ns')"; exit 1 ;;
esac

timeout "${SIM_TIMEOUT:-3600}" poppy sim "$@" --top activity_top -nospecify --threads "${SIM_THREADS:-4}" \
    "+test=$test" "+vcd=$vcd" "+period_ns=$period_ns" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    [ $status -eq 124 ] && echo "activity: test=$test timed out after ${SIM_TIMEOUT:-3600} s"
    echo "activity: the simulator stopped test=$test with exit $status"
    exit 1
fi
if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    grep -m 5 '^BENCH FAIL' "$log"
    echo "activity: test=$test fails on the netlist, so its activity is not the design's"
    exit 1
fi
if [ ! -s "$vcd" ]; then
    echo "activity: test=$test wrote no dump to $vcd"
    exit 1
fi
