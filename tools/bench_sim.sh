#!/bin/sh
# bench_sim.sh LOG STATUS PERIOD_NS PLUSARGS FILE...
# Runs one run of the testbench on the RTL in Poppy with the core clock at PERIOD_NS, and writes the
# simulator's exit code to STATUS as 'exit N' once it has stopped.
log=$1
status_file=$2
period_ns=$3
plusargs=$4
shift 4
rm -f "$log" "$status_file"

case "$period_ns" in
    ''|*[!0-9.]*) echo "bench: no core clock period for '$plusargs' (got '$period_ns')"; exit 1 ;;
esac

# plusargs stay unquoted, as a run may give several
timeout "${SIM_TIMEOUT:-3600}" poppy sim "$@" --top batten_mrc_tb --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" \
    $plusargs "+period_ns=$period_ns" > "$log" 2>&1
status=$?
echo "exit $status" > "$status_file"
if [ $status -ne 0 ]; then
    tail -n 5 "$log"
    [ $status -eq 124 ] && echo "bench: '$plusargs' at $period_ns ns timed out after ${SIM_TIMEOUT:-3600} s"
    echo "bench: the simulator stopped '$plusargs' at $period_ns ns with exit $status"
    exit 1
fi
