#!/bin/bash
# ============================================================================
#  sim4.sh                         Four-state simulation with Poppy
# ============================================================================

# tools/sim4.sh TOP FILE...
# Builds and runs testbench TOP in four states. The exit status is non-zero
# on a failed assertion, $error or $fatal.
set -euo pipefail

top=$1
shift

exec poppy sim --top "$top" --threads 1 --build-threads 4 "$@"
