#!/bin/sh
# Top-level smoke test in Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/top/sim"
mkdir -p "$build"
cd "$root"

echo "top: building the testbench in $build"
verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-INITIALDLY \
    --top-module tb_top -j 8 \
    -Mdir "$build" -o tb_top \
    -f rtl/files.f -f tests/unit/top/files.f \
    > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "top: FAIL, the build stopped"
    exit 1
}
echo "top: $(grep -c '^%Warning' "$build/build.log" || true) warnings, see $build/build.log"

echo "top: running $*"
"$build/tb_top" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log" || {
    echo "top: FAIL"
    exit 1
}
