#!/bin/bash
# ============================================================================
#  signoff.sh                      Sign-off run and own measurements
# ============================================================================

# scripts/signoff.sh [SIGNOFF_OPTION...]
# Runs the sign-off command on the built layout, then the project's own
# measurements, and ends non-zero when any of them fails.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
log_dir=$build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "    FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# The sign-off run reads a great deal of memory, so nothing runs beside it.
step signoff signoff run signoff/rse.toml --out "$build/signoff/rse" "$@"
grep -E "^SIGNOFF " "$log_dir/signoff.log" | tail -1

step bumps make check-bumps
step slvt make check-slvt
step utilization make check-utilization
step clock make check-clock
step idle_power make check-idle-power
step scan make check-scan
step reset make reset-check
step reset_gates make reset-check-gates

# The change-order revision on this base, its checks and its own sign-off
step eco make eco
step eco_compare make eco-compare
step eco_equiv make eco-equiv-check
step eco_measure make eco-measure
step eco_clock make eco-clock
step eco_scan make eco-scan
step eco_reset make reset-check-gates RESET_NETLIST="$build/eco/final.v" RESET_X_DIR="$build/eco/reset_x"
step eco_signoff make eco-signoff
grep -E "^SIGNOFF " "$log_dir/eco_signoff.log" | tail -1
# The metal revision on the change-order revision, its checks and its own
# sign-off
step metal make metal
step metal_equiv make metal-equiv-check
step metal_change make metal-change-check
step metal_measure make metal-measure
step metal_clock make metal-clock
step metal_scan make metal-scan
step metal_reset make metal-reset
step metal_signoff make metal-signoff
grep -E "^SIGNOFF " "$log_dir/metal_signoff.log" | tail -1
# The hand-off views of every revision
step views make views

echo
echo "$passed passed, $failed failed${failures:+:$failures}"
[ "$failed" -eq 0 ]
