#!/bin/bash
# ============================================================================
#  ci.sh                           Landing checks with a pass count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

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
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

record() {
  local name=$1
  local status=$2
  echo "=== $name"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "    passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "    FAILED, last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Function checks beside the layout flow
make function-check >"$log_dir/function.log" 2>&1 &
function_pid=$!
step flow make route groute
function_status=0
wait $function_pid || function_status=$?
record function $function_status

step early make early-check
step floorplan make floorplan-check
step route make route-check
step equivalence make equiv-check

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
