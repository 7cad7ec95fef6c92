#!/bin/bash
# ============================================================================
#  scan_shift.sh                   Shift simulation of every scan chain
# ============================================================================

# scripts/scan_shift.sh --netlist FILE [--record FILE] [--def FILE] [--out DIR]
# Chain lengths come from the record of the scan stitch stage when one is
# given, else from SCANCHAINS in the DEF, else from a trace of the netlist.
set -uo pipefail

netlist=""
record=""
def_file=""
out_dir=${SCAN_DIR:-}
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --record)  record=$(realpath -m "$2"); shift 2 ;;
    --def)     def_file=$(realpath -m "$2"); shift 2 ;;
    --out)     out_dir=$2; shift 2 ;;
    *) echo "SCAN FAIL: unknown argument $1"; exit 1 ;;
  esac
done
[ -n "$out_dir" ] && out_dir=$(realpath -m "$out_dir")
cd "$(dirname "$0")/.."
out_dir=${out_dir:-build/scan}

simulator=${SIM4:-tools/sim4.sh}
kit_models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
log=$out_dir/scan_shift.log
table=$out_dir/chains.tsv
plusargs=$out_dir/plusargs.txt

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

[ -n "$netlist" ] || fail "no --netlist given"
for file in "$netlist" ${record:+"$record"} ${def_file:+"$def_file"} tb/rse_scan_tb.sv \
            sim/fakeram7_64x256.sv; do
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
mkdir -p "$out_dir/cells"
rm -f "$log" "$table" "$plusargs" "$out_dir"/cells/*.v

# ----------------------------------------------------------------------------
#  Cell models
# ----------------------------------------------------------------------------

# The kit has models of the RVT cells alone. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed, and a cell that
# sim/ models itself is left out of them.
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
#  Chains
# ----------------------------------------------------------------------------

python3 scripts/scan_chains.py --netlist "$netlist" ${record:+--record "$record"} \
  ${def_file:+--def "$def_file"} --table "$table" --plusargs "$plusargs" 2>&1
trace_status=$?
[ "$trace_status" -le 1 ] || fail "no chain lengths"

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

start=$SECONDS
mapfile -t arguments < "$plusargs"
"$simulator" rse_scan_tb "$netlist" sim/*.sv "${models[@]}" tb/rse_scan_tb.sv "${arguments[@]}" >"$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

# A chain passes only on its own pass line from the testbench and a clean
# trace, and the run only on the closing line and exit status as well.
printf '%-6s %-9s %7s %-7s %s\n' chain clock flops source result
failed=0
while IFS=$'\t' read -r chain clock length source traced inverters buffers falling trace; do
  [ "$chain" = chain ] && continue
  line=$(grep -E "SCAN chain $chain length " "$log" | head -n 1)
  if [[ $line == *": pass,"* ]]; then
    result=pass
  elif [ -n "$line" ]; then
    result="FAIL ${line#*FAIL, }"
  else
    result="FAIL no result from the simulation"
  fi
  if [ "$trace" != ok ]; then
    [ "$result" = pass ] && result=FAIL
    result="$result; trace: $trace"
  fi
  [ "$result" = pass ] || failed=$((failed + 1))
  printf '%-6s %-9s %7s %-7s %s\n' "$chain" "$clock" "$length" "$source" "$result"
done < "$table"

chains=$(($(wc -l < "$table") - 1))
if [ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$trace_status" -eq 0 ] && grep -q '^SCAN PASS' "$log"; then
  echo "SCAN PASS: $chains chains, simulation $seconds s, log $log"
  exit 0
fi
echo "SCAN FAIL: $failed of $chains chains, simulator exit status $status, chain cross-check status $trace_status, log $log"
if ! grep -q 'SCAN chain' "$log"; then
  tail -n 20 "$log"
fi
exit 1
