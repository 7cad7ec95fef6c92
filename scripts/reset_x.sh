#!/bin/bash
# ============================================================================
#  reset_x.sh                      Four-state reset check of rse
# ============================================================================

# scripts/reset_x.sh [FILE...]
# A FILE stands in for the RTL file of the same name, or is added where the
# RTL has none, for example a stub of a module that is not written yet.
set -uo pipefail
cd "$(dirname "$0")/.."

simulator=${SIM4:-tools/sim4.sh}
out_dir=${RESET_X_DIR:-build/reset_x}
log=$out_dir/reset_x.log
mkdir -p "$out_dir"

# Sources
sources=()
for path in rtl/*.sv; do
  for given in "$@"; do
    if [ "$(basename "$given")" = "$(basename "$path")" ]; then
      path=$given
    fi
  done
  sources+=("$path")
done
for given in "$@"; do
  if [ ! -e "rtl/$(basename "$given")" ]; then
    sources+=("$given")
  fi
done

# Simulation
"$simulator" reset_x_tb "${sources[@]}" sim/*.sv tests/reset_x/reset_x_tb.sv >"$log" 2>&1
status=$?

# Verdict
# Both the exit status and the testbench's own closing line must say pass,
# so that a run that stops early never passes.
if [ "$status" -eq 0 ] && grep -q '^RESET_X PASS' "$log"; then
  grep '^RESET_X PASS' "$log"
  exit 0
fi
echo "RESET_X FAIL: simulator exit status $status, log $log"
tail -n 20 "$log"
exit 1
