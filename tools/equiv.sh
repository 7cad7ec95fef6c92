#!/usr/bin/env bash
# ============================================================================
#  equiv.sh                        Layout netlist proved against the RTL
# ============================================================================

set -euo pipefail

top=""
netlist=""
out=""
libs=""
lefs=""
hints=""
scan_out=scan_out
threads=4
wall=3600

fail() {
    echo "equiv: $*" >&2
    exit 1
}

while (($#)); do
    case $1 in
        --top)      top=$2;      shift 2 ;;
        --netlist)  netlist=$2;  shift 2 ;;
        --out)      out=$2;      shift 2 ;;
        --lib)      libs=$2;     shift 2 ;;
        --lef)      lefs=$2;     shift 2 ;;
        --hints)    hints=$2;    shift 2 ;;
        --scan-out) scan_out=$2; shift 2 ;;
        --threads)  threads=$2;  shift 2 ;;
        --wall)     wall=$2;     shift 2 ;;
        --)         shift; break ;;
        -*)         fail "unknown option $1" ;;
        *)          break ;;
    esac
done
rtl=("$@")

# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

[[ -n $top && -n $netlist && -n $out && -n $libs ]] \
    || fail "usage: equiv.sh --top NAME --netlist DEF|V --out DIR --lib LIBS [--lef LEFS] [--hints DIR] RTL.."
((${#rtl[@]})) || fail "no RTL files given"
read -r -a lib_files <<< "$libs"
read -r -a lef_files <<< "$lefs"
for file in "${rtl[@]}" "$netlist" "${lib_files[@]}" "${lef_files[@]}"; do
    [[ -f $file ]] || fail "missing input $file"
done
if [[ -n $hints ]]; then
    [[ -f $hints/hints.lec ]] || fail "no hints.lec in $hints"
fi
for command in gatesyn eqcheck python3 timeout; do
    command -v $command > /dev/null || fail "$command is not installed"
done

# Every path becomes absolute and free of links, because the checker refuses
# a path through a symbolic link and reads the job from its own folder.
resolve() { realpath -e -- "$1"; }
mapfile -t rtl < <(for file in "${rtl[@]}"; do resolve "$file"; done)
mapfile -t lib_files < <(for file in "${lib_files[@]}"; do resolve "$file"; done)
mapfile -t lef_files < <(for file in "${lef_files[@]}"; do resolve "$file"; done)
netlist=$(resolve "$netlist")
[[ -z $hints ]] || hints=$(resolve "$hints")

mkdir -p "$out"
work=$(cd "$out" && pwd -P)
cd "$work"
rm -rf inputs eqcheck.work.* cert
rm -f job.yaml report.json eqcheck.log eqcheck.out result.txt
mkdir inputs

# ----------------------------------------------------------------------------
#  Reference
# ----------------------------------------------------------------------------

lib_options=()
for file in "${lib_files[@]}"; do
    lib_options+=(--lib "$file")
done

gatesyn ref --top "$top" "${lib_options[@]}" --remove-port "$scan_out" \
    --threads "$threads" --findings inputs/reference.found \
    -o inputs/reference.v "${rtl[@]}" > reference.log 2>&1 \
    || { tail -20 reference.log; fail "the reference was not written"; }
[[ -s inputs/reference.v ]] || fail "the reference is empty"

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

# The layout keeps DEF and its database only, so the netlist is written from
# the DEF.
case $netlist in
    *.def|*.def.gz)
        ((${#lef_files[@]})) || fail "a DEF netlist needs --lef"
        command -v openroad > /dev/null || fail "openroad is not installed"
        cat > inputs/write_netlist.tcl <<'EOF'
foreach file $::env(EQUIV_LEF) {
    read_lef $file
}
read_def $::env(EQUIV_DEF)
write_verilog $::env(EQUIV_NETLIST)
EOF
        EQUIV_LEF="${lef_files[*]}" EQUIV_DEF=$netlist EQUIV_NETLIST=inputs/layout.v \
            openroad -no_init -no_splash -exit inputs/write_netlist.tcl > netlist.log 2>&1 \
            || { tail -20 netlist.log; fail "the netlist was not written from $netlist"; }
        rm inputs/write_netlist.tcl
        ;;
    *.v|*.v.gz)
        if [[ $netlist == *.gz ]]; then
            gzip -dc "$netlist" > inputs/layout.v
        else
            cp "$netlist" inputs/layout.v
        fi
        ;;
    *)
        fail "unknown netlist format $netlist"
        ;;
esac

# The scan outputs are taken off a copy of the netlist, as off the reference.
# Cells without connections (taps, fill) go too, since no library knows them.
python3 - inputs/layout.v inputs/netlist.v "$top" "$scan_out" <<'EOF'
import re
import sys

source, target, top, port = sys.argv[1:]
text = open(source).read()

module = re.search(r'^module\s+' + re.escape(top) + r'\s*\(([^;]*)\);', text, re.M)
if not module:
    sys.exit(f'equiv: no module {top} in the netlist')
ports = [name.strip() for name in module.group(1).split(',')]
if port not in ports:
    sys.exit(f'equiv: the netlist has no port {port}')
ports.remove(port)
header = f'module {top} (' + ',\n    '.join(ports) + ');'
text = text[:module.start()] + header + text[module.end():]

declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
text, count = declaration.subn(r'\1wire\2' + port + ';', text)
if count != 1:
    sys.exit(f'equiv: found {count} declarations of the output {port}')

text = re.sub(r'^\s*\w+\s+\S+\s*\(\s*\);\s*\n', '', text, flags=re.M)
open(target, 'w').write(text)
EOF
rm inputs/layout.v

# ----------------------------------------------------------------------------
#  Job
# ----------------------------------------------------------------------------

if [[ -n $hints ]]; then
    cp -r "$hints" inputs/hints
fi

quoted() {
    local IFS=,
    local items=("${@/#/\'}")
    items=("${items[@]/%/\'}")
    echo "[${items[*]}]"
}

# Both clocks are listed, so the rule against new pulses on clocks and clears
# is off. Glitches and crossings between core_clk and apb_clk are left to
# timing sign-off. The golden holds x only in branches that no state reaches,
# which the netlist may fill as it likes. Synthesis turns register enables
# into leaf clock gates, which the checker must read as enables.
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v']"
    echo "  - ['inputs/netlist.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${lib_files[@]}")"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [core_clk, apb_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "clock_gates: as_enables"
    [[ -z $hints ]] || echo "hints: ['inputs/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# The hints name the keys that the job needs, and a key that the job lacks
# stops the check rather than being added unseen.
if [[ -n $hints ]]; then
    while read -r key value; do
        grep -qxF "$key $value" job.yaml || fail "the hints ask for '$key $value', which the job lacks"
    done < <(sed -n 's/^# the job needs //p' inputs/hints/hints.lec)
fi

# ----------------------------------------------------------------------------
#  Proof
# ----------------------------------------------------------------------------

# The outer limit catches a checker that overruns its own budget.
start=$SECONDS
status=0
timeout --kill-after=60 $((wall + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$((SECONDS - start))

case $status in
    0)   verdict="equivalent" ;;
    1)   verdict="not equivalent" ;;
    2)   verdict="no answer" ;;
    3)   verdict="netlist refused" ;;
    4)   verdict="job, library or reference refused" ;;
    5)   verdict="checker could not run" ;;
    124) verdict="timed out after $((wall + 300)) s" ;;
    *)   verdict="ended with status $status" ;;
esac
echo "$verdict (exit $status, $elapsed s)" | tee result.txt
tail -5 eqcheck.out

((status == 0)) || exit 1
