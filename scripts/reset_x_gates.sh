#!/bin/bash
# ============================================================================
#  reset_x_gates.sh                Four-state reset check of the netlist
# ============================================================================

# scripts/reset_x_gates.sh --netlist FILE [--out DIR]
# Runs the reset sequence of the RTL check on a routed netlist with the kit's
# cell models, from an all-X start.
set -uo pipefail

netlist=""
out_dir=${RESET_X_DIR:-}
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --out)     out_dir=$2; shift 2 ;;
    *) echo "RESET_X FAIL: unknown argument $1"; exit 1 ;;
  esac
done
[ -n "$out_dir" ] && out_dir=$(realpath -m "$out_dir")
cd "$(dirname "$0")/.."
out_dir=${out_dir:-build/reset_x_gates}

simulator=${SIM4_GATES:-tools/sim4_gates.sh}
kit_models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
log=$out_dir/reset_x_gates.log

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

[ -n "$netlist" ] || fail "no --netlist given"
for file in "$netlist" tests/reset_x/reset_x_gates_tb.sv sim/fakeram7_64x256.sv \
            sim/ICGx2_ASAP7_75t_SL.sv; do
  [ -s "$file" ] || fail "missing file $file"
done
kit_files=()
for group in AO INVBUF OA SIMPLE SEQ; do
  found=("$kit_models"/asap7sc7p5t_${group}_RVT_*.v)
  [ -s "${found[0]}" ] || fail "missing the kit's $group cell models in $kit_models"
  kit_files+=("${found[0]}")
done
[ -s "$kit_models/empty.v" ] || fail "missing $kit_models/empty.v"
kit_files+=("$kit_models/empty.v")
mkdir -p "$out_dir/cells" || fail "can't make $out_dir"
rm -f "$log" "$out_dir"/cells/*.v

# ----------------------------------------------------------------------------
#  Cell models
# ----------------------------------------------------------------------------

# As in the scan shift simulation, the LVT and SLVT models are the kit's RVT
# ones renamed, less the cells that sim/ models itself.
own_models=$(grep -ho '^module [A-Za-z0-9_]*' sim/*.sv | awk '{print $2}' | sort -u | tr '\n' ' ')
own_pattern="^module ($(echo $own_models | tr ' ' '|'))\b"
models=()
for threshold in R L SL; do
  for file in "${kit_files[@]}"; do
    if [ "$threshold" = R ] && ! grep -qE "$own_pattern" "$file"; then
      models+=("$file")
      continue
    fi
    copy=$out_dir/cells/$(basename "$file" .v)_$threshold.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$file" |
      awk -v own="$own_models" '
        BEGIN { n = split(own, names, " "); for (i = 1; i <= n; i++) skip[names[i]] = 1 }
        /^module / { name = $2; sub(/[ (;].*/, "", name); dropping = (name in skip) }
        !dropping { print }
        /^endmodule/ { dropping = 0 }
      ' > "$copy" || fail "can't write $copy"
    models+=("$copy")
  done
done

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

start=$SECONDS
"$simulator" reset_x_gates_tb "$netlist" sim/*.sv "${models[@]}" \
  tests/reset_x/reset_x_gates_tb.sv >"$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

# Both the exit status and the testbench's closing line must say pass.
result=$(grep -m 1 '^RESET_X PASS' "$log")
if [ "$status" -eq 0 ] && [ -n "$result" ]; then
  echo "$result, $seconds s, netlist $netlist"
  exit 0
fi
result=$(grep -m 1 -o 'RESET_X FAIL.*' "$log")
echo "${result:-RESET_X FAIL: no result from the simulation}, simulator exit status $status, netlist $netlist"
grep '^RESET_X unknown' "$log"
echo "log $log"
if [ -z "$result" ]; then
  tail -n 20 "$log"
fi
exit 1
