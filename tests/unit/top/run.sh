#!/bin/sh
# Top-level smoke test in Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

# Build the testbench for one value of CELLS
build_bench() {
    build="$root/build/top/sim_cells_$1"
    mkdir -p "$build"
    echo "top: building the testbench with CELLS = $1 in $build"
    verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-INITIALDLY \
        --top-module tb_top -GCELLS="$1" -j 8 \
        -Mdir "$build" -o tb_top \
        -f rtl/files.f -f tests/unit/top/files.f \
        > "$build/build.log" 2>&1 || {
        tail -n 40 "$build/build.log"
        echo "top: FAIL, the build stopped"
        exit 1
    }
    echo "top: $(grep -c '^%Warning' "$build/build.log" || true) warnings, see $build/build.log"
}

failed=0
run=0

# Run one case and keep its log
run_case() {
    run=$((run + 1))
    log="$root/build/top/run_$run.log"
    echo "top: run $run: CELLS = $1, $2"
    "$root/build/top/sim_cells_$1/tb_top" $2 > "$log" 2>&1 || true
    grep -E '^\[|^PASS|Error' "$log" | grep -v 'handed over\|sent$' || true
    if ! grep -q '^PASS' "$log"; then
        echo "top: run $run FAILED, see $log"
        failed=$((failed + 1))
    fi
}

# Four cells at the chip rate, then fewer cells with faster chips and a
# stalling output, where the detector and the tap streams meet sooner
build_bench 4
run_case 4 "+cells=4"
run_case 4 "+cells=2 +chip_gap=12 +stall=50 +seed=3"
run_case 4 "+cells=1 +chip_gap=12 +seed=5"

# The smallest top
build_bench 2
run_case 2 "+cells=2 +chip_gap=12 +seed=7"

if [ "$failed" -ne 0 ]; then
    echo "top: FAIL, $failed of $run runs"
    exit 1
fi
echo "top: PASS, $run runs"
