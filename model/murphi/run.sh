#!/bin/sh
# ============================================================================
#  run.sh                          Build and check the Murphi models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=300
threads=4

mkdir -p "$build" || exit 1
for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

if [ $# -eq 0 ]; then
    set -- "$here/playback_protocol.m" "$here/playback_pipeline.m"
fi

status=0
for model in "$@"; do
    name=$(basename "$model" .m)
    log="$build/$name.log"

    # generate and compile
    if ! rumur --threads $threads --deadlock-detection stuck \
               --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1; then
        echo "FAIL $name: rumur, see $build/$name.gen.log"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            > "$build/$name.cc.log" 2>&1; then
        echo "FAIL $name: cc, see $build/$name.cc.log"
        status=1
        continue
    fi

    # check
    start=$(date +%s)
    timeout $limit "$build/$name" > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states' "$log" | tail -1)

    if [ $rc -eq 124 ]; then
        echo "FAIL $name: no result within $limit s"
        status=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
        reason=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
        echo "FAIL $name: ${reason:-exit code $rc}, trace in $log"
        status=1
    else
        echo "PASS $name: ${states:-unknown states} in $seconds s"
    fi
done

exit $status
