#!/bin/bash
# ============================================================================
#  sim_activity.sh                 Gate-level switching activity with Poppy
# ============================================================================

# tools/sim_activity.sh [--seed N] TOP SCOPE BEGIN_NS END_NS SAIF FILE... [+ARG...]
# Runs testbench TOP in four states with the cells' specify blocks off, and
# writes the switching activity below SCOPE (dotted path) between BEGIN_NS and
# END_NS as SAIF. The run is cut at END_NS, and only a cut there with no
# error before it passes.
set -euo pipefail

seed=1
if [ "${1:-}" = "--seed" ]; then
    seed=$2
    shift 2
fi
if [ $# -lt 6 ]; then
    echo "sim_activity: usage: $0 [--seed N] TOP SCOPE BEGIN_NS END_NS SAIF FILE..." >&2
    exit 1
fi
top=$1
scope=$2
begin_ns=$3
end_ns=$4
saif=$5
shift 5

# Every file is timed in 1ns/1ps, so ticks are picoseconds. The cells' own
# 10 ps precision would otherwise carry over into the netlist and testbench.
begin_ps=$(awk -v t="$begin_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
end_ps=$(awk -v t="$end_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
if [ "$end_ps" -le "$begin_ps" ]; then
    echo "sim_activity: window $begin_ns to $end_ns ns is empty" >&2
    exit 1
fi

status=$(mktemp)
trap 'rm -f "$status"' EXIT
rm -f "$saif"

# Flops start from random values with a fixed seed. From X, the netlist's
# reset leaves the handshake outputs unknown one edge longer than the
# testbench allows, which the RTL does not.
run_status=0
poppy sim --top "$top" --threads 1 --build-threads 4 --timescale-override 1ns/1ps \
    -nospecify -initreg "random:$seed" \
    --activity "$saif" --activity-scope "$scope" --activity-from "$begin_ps" \
    -timeout "$end_ps" --status "$status" --status-ended "$@" || run_status=$?

# A clean cut reads "stopped 0" then "timeout T", where T is the last time
# step before the end of the window.
read -r how errors < <(sed -n 1p "$status") || true
read -r ending at < <(sed -n 2p "$status") || true
if [ "${how:-}" != stopped ] || [ "${errors:-}" != 0 ] || [ "${ending:-}" != timeout ] \
    || [ "${at:-0}" -le "$begin_ps" ] || [ "${at:-0}" -gt "$end_ps" ] || [ ! -s "$saif" ]; then
    echo "sim_activity: FAIL run ended as '${how:-} ${errors:-} ${ending:-} ${at:-}'," \
         "exit $run_status, where a clean run stops with no error inside $begin_ps to $end_ps ps" >&2
    exit 1
fi
echo "sim_activity: $saif, $begin_ns to $end_ns ns below $scope"
