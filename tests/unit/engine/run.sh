#!/bin/sh
# RLS engine and error combiner bench in Verilator, with 1, 2 and 4 engines
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root/tests/unit/engine"

for cells in ${ENGINE_CELLS:-1 2 4}; do
    build="$root/build/engine/sim$cells"
    mkdir -p "$build"
    echo "engine: building the testbench with $cells engines in $build"
    verilator --binary --timing --assert -Wno-fatal \
        --top-module engine_tb -GCELLS=$cells -j 8 \
        -Mdir "$build" -o engine_tb -F engine.f \
        > "$build/build.log" 2>&1 || {
        tail -n 40 "$build/build.log"
        echo "engine: FAIL, the build stopped"
        exit 1
    }
    echo "engine: running $cells engines $*"
    "$build/engine_tb" "$@" | tee "$build/run.log" || true
    grep -q '^PASS' "$build/run.log" || {
        echo "engine: FAIL with $cells engines"
        exit 1
    }
done
echo "engine: PASS"
