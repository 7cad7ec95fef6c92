#!/bin/bash
# ============================================================================
#  idle_activity.sh                Gate-level activity of two bench runs
# ============================================================================

# Writes ACTIVITY_DIR/workload.saif and ACTIVITY_DIR/idle.saif, each over a
# fixed window of that bench run on the final netlist.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "idle_activity: FAIL $*"
    exit 1
}

for name in GATE_NETLIST ACTIVITY_DIR ACTIVITY_SCOPE PLATFORM_DIR WORKLOAD_WINDOW IDLE_WINDOW; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -s "$GATE_NETLIST" ] || fail "netlist $GATE_NETLIST can't be read"
simulator=${SIMULATOR:-tools/sim_activity.sh}
mkdir -p "$ACTIVITY_DIR"

# ----------------------------------------------------------------------------
#  Cell models
# ----------------------------------------------------------------------------

# The kit models its cells at regular threshold only. The low and super-low
# threshold cells behave the same, so they take renamed copies. The clock
# gate ICGx2 at super-low threshold comes from sim/, like the SRAM.
models=$PLATFORM_DIR/verilog/stdcell
kit_cells=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "${kit_cells[@]}" "$models/empty.v"; do
    [ -s "$file" ] || fail "cell model $file can't be read"
done
cat "${kit_cells[@]}" > "$ACTIVITY_DIR/cells_R.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$ACTIVITY_DIR/cells_R.v" > "$ACTIVITY_DIR/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$ACTIVITY_DIR/cells_R.v" \
    | awk '/^module ICGx2_ASAP7_75t_SL /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' \
    > "$ACTIVITY_DIR/cells_SL.v"
cell_models=("$ACTIVITY_DIR"/cells_{R,L,SL}.v "$models/empty.v" sim/ICGx2_ASAP7_75t_SL.sv)

# ----------------------------------------------------------------------------
#  Testbench
# ----------------------------------------------------------------------------

# The bench's own files and runs, from the design file (the metal revision's
# names its patched bench)
design_file=${DESIGN_FILE:-design.json}
[ -f "$design_file" ] || fail "no design file $design_file"
bench=$(DESIGN_FILE=$design_file python3 - <<'EOF'
import json
import os
bench = json.load(open(os.environ["DESIGN_FILE"]))["bench"]
print(bench["top"])
print(" ".join(bench["files"]))
for args in bench["plusargs"]:
    words = args.split()
    if words[0] in ("+test=workload", "+test=idle"):
        print(args)
EOF
) || fail "$design_file has no bench"
top=$(sed -n 1p <<<"$bench")
read -r -a bench_files <<<"$(sed -n 2p <<<"$bench")"
workload_args=$(grep '^+test=workload' <<<"$bench")
idle_args=$(grep '^+test=idle' <<<"$bench")
[ -n "$workload_args" ] && [ -n "$idle_args" ] || fail "$design_file lacks the workload or idle run"
[ "${ACTIVITY_SCOPE%%/*}" = "$top" ] || fail "ACTIVITY_SCOPE $ACTIVITY_SCOPE is not under $top"

# ----------------------------------------------------------------------------
#  Runs
# ----------------------------------------------------------------------------

scope=${ACTIVITY_SCOPE//\//.}
for run in workload idle; do
    if [ "$run" = workload ]; then
        window=$WORKLOAD_WINDOW
        args=$workload_args
    else
        window=$IDLE_WINDOW
        args=$idle_args
    fi
    read -r begin end <<<"$window"
    log=$ACTIVITY_DIR/$run.log
    start=$SECONDS
    # shellcheck disable=SC2086
    if ! "$simulator" "$top" "$scope" "$begin" "$end" "$ACTIVITY_DIR/$run.saif" \
            "${cell_models[@]}" "$GATE_NETLIST" "${bench_files[@]}" $args >"$log" 2>&1; then
        tail -n 20 "$log"
        fail "the simulator ended the $run run badly, log $log"
    fi

    # The idle test names the start of its idle stretch. Its end needs no
    # check, since the run finishes there and a later cut is never reached.
    if [ "$run" = idle ]; then
        idle_start=$(awk '$1 == "FIGURE" && $2 == "idle_start_ns" { print $3 }' "$log")
        [ -n "$idle_start" ] || fail "the idle run gave no idle_start_ns, log $log"
        awk -v start="$idle_start" -v begin="$begin" 'BEGIN { exit !(begin >= start) }' \
            || fail "idle window begins at $begin ns, before the idle stretch at $idle_start ns"
    fi
    echo "idle_activity: $run window $begin to $end ns in $((SECONDS - start)) s, $ACTIVITY_DIR/$run.saif"
done
