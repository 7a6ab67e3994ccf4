#!/bin/sh
# Control unit testbenches
#
# Usage: run.sh [SEED] [+bad_input]

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
extra=${2:-}
status=0

for bench in ring_config slot_chip record_merge; do
    echo "== $bench, seed $seed $extra"
    out="$root/build/ctrl/$bench"
    mkdir -p "$out"

    # Build with four threads so that runs repeat
    if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal \
            --top-module "${bench}_tb" -Mdir "$out" \
            -F "$root/tests/unit/ctrl/$bench.f" > "$out/build.log" 2>&1; then
        echo "build failed, see $out/build.log"
        status=1
        continue
    fi

    "$out/V${bench}_tb" +verilator+seed+"$seed" $extra | tee "$out/run.log"
    if ! grep -qx PASS "$out/run.log"; then
        status=1
    fi
done

exit $status
