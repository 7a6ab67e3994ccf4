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

# Four cells at the chip rate, then two cells and one cell with faster chips
# and a stalling output, where the detector and the tap streams meet sooner
failed=0
run=0
for plusargs in "+cells=4" "+cells=2 +chip_gap=12 +stall=50 +seed=3" "+cells=1 +chip_gap=12 +seed=5"; do
    run=$((run + 1))
    echo "top: run $run: $plusargs"
    "$build/tb_top" $plusargs > "$build/run_$run.log" 2>&1 || true
    grep -E '^\[|^PASS|Error' "$build/run_$run.log" | grep -v 'handed over\|sent$' || true
    if ! grep -q '^PASS' "$build/run_$run.log"; then
        echo "top: run $run FAILED, see $build/run_$run.log"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "top: FAIL, $failed of $run runs"
    exit 1
fi
echo "top: PASS, $run runs"
