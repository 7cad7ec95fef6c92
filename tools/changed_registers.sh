#!/usr/bin/env bash
# ============================================================================
#  changed_registers.sh            Registers whose next state a change alters
# ============================================================================

# tools/changed_registers.sh --top NAME --lib "LIBS" --out DIR OLD.v NEW.v
# Compares two synthesized netlists register by register (paired by name)
# and writes the points that differ, one a line, to DIR/changed.txt. Exit 0
# once the comparison has ended with an answer, either way.

set -euo pipefail

top=""
libs=""
out=""
threads=4
wall=1800

fail() {
    echo "changed_registers: $*" >&2
    exit 1
}

while (($#)); do
    case $1 in
        --top)     top=$2;     shift 2 ;;
        --lib)     libs=$2;    shift 2 ;;
        --out)     out=$2;     shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --)        shift; break ;;
        -*)        fail "unknown option $1" ;;
        *)         break ;;
    esac
done
(($# == 2)) || fail "usage: changed_registers.sh --top NAME --lib LIBS --out DIR OLD.v NEW.v"
[[ -n $top && -n $libs && -n $out ]] || fail "--top, --lib and --out are needed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"
for file in "$@"; do
    [[ -f $file ]] || fail "missing netlist $file"
done
read -r -a lib_files <<< "$libs"
for file in "${lib_files[@]}"; do
    [[ -f $file ]] || fail "missing library $file"
done

# Both netlists come from one synthesis script, so their clock gates pair by
# name too; taken as enables, gated registers' changes went unreported.

# The checker refuses links and inputs in its own folder.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
mkdir -p "$work/inputs"
cp "$1" "$work/inputs/old.v"
cp "$2" "$work/inputs/new.v"
mapfile -t lib_files < <(for file in "${lib_files[@]}"; do realpath -e -- "$file"; done)
cd "$work"
rm -f job.yaml report.json eqcheck.log eqcheck.out changed.txt

quoted() {
    local IFS=,
    local items=("${@/#/\'}")
    items=("${items[@]/%/\'}")
    echo "[${items[*]}]"
}

{
    echo "input_paths:"
    echo "  - ['inputs/old.v']"
    echo "  - ['inputs/new.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${lib_files[@]}")"
    echo "registers: paired"
    echo "clock: [core_clk, apb_clk]"
    echo "control_rule: off"
    echo "clock_gates: as_cells"
    echo "max_reported_differences: 100000"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

status=0
timeout --kill-after=60 $((wall + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
case $status in
    0|1) ;;
    *)   tail -20 eqcheck.out; fail "the comparison gave no answer (exit $status)" ;;
esac

python3 - report.json changed.txt "$status" <<'PYTHON'
import json
import sys

report, target, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
comparison = json.load(open(report)).get('comparison')
if comparison is None:
    sys.exit('changed_registers: the report has no comparison')
differences = comparison.get('differences', [])
if comparison.get('differences_truncated') and len(differences) < comparison.get('differences_found', 0):
    sys.exit('changed_registers: the list of differences was cut short')
if status == 1 and not differences:
    sys.exit('changed_registers: not equivalent, but no difference is listed')
names = sorted({item['golden'].rsplit(':', 1)[0] for item in differences})
with open(target, 'w') as out:
    out.writelines(name + '\n' for name in names)
print(f'changed_registers: {len(names)} points differ')
PYTHON
