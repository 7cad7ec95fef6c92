#!/bin/bash
# ============================================================================
#  sim4_gates.sh                   Four-state netlist simulation with Poppy
# ============================================================================

# tools/sim4_gates.sh TOP FILE...
# Builds and runs testbench TOP on a gate netlist in four states, with the
# specify blocks of the cell models left out, since there is no SDF to
# annotate. With them the reset check gave the same result on the b8 netlist.
# The exit status is non-zero on a failed assertion, $error or $fatal.
set -euo pipefail

top=$1
shift

exec poppy sim --top "$top" --threads 1 --build-threads 2 -nospecify "$@"
