#!/bin/bash
# Equivalence of the flow's last netlist with the RTL
# Usage: tools/equiv.sh NETLIST STAGES_DIR RTL_LIST WORK_DIR SYNTH_NETLIST
# Two proofs that chain: the synthesized netlist against the RTL, with registers free, and the last netlist
# against the synthesized one, register by register with copies of clock gates allowed. A proof of the last
# netlist against the RTL in one step did not end within 2,400 s once the layout copied the clock gates.
set -euo pipefail
netlist=$1
stages=$2
rtl_list=$3
work=$4
synth=$5

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
liberty=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# Work in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out" "$work/layout"
mkdir -p "$work/in" "$work/out" "$work/layout/in" "$work/layout/out"

files=$(grep -v '^+incdir+' "$rtl_list" | tr '\n' ' ')
includes=$(grep '^+incdir+' "$rtl_list" | sed 's/^+incdir+/-I /' | tr '\n' ' ')
lib_args=$(printf -- '--lib %s ' "${libs[@]}")

# Write the reference without the scan outputs, which only the netlist drives
echo "equiv: writing the reference from $rtl_list"
gatesyn ref --top dowitcher $lib_args --remove-port scan_out $includes -o "$work/in/ref.v" \
    --findings "$work/out/findings.txt" $files

# Copy a netlist with scan_out turned into an inner wire
strip_scan_out() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('module dowitcher')
head_end = text.index(');', start)
head = text[start:head_end]
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,', '', head)
body = text[head_end:]
body, count = re.subn(r'\boutput(\s*\[15:0\]\s*)scan_out\s*;', r'wire\1scan_out;', body, count=1)
if count != 1:
    sys.exit('equiv: no scan_out declaration in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text[:start] + head + body)
PY
}
echo "equiv: copying $synth and $netlist without their scan outputs"
strip_scan_out "$synth" "$work/in/net.v"
strip_scan_out "$synth" "$work/layout/in/synth.v"
strip_scan_out "$netlist" "$work/layout/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dowitcher'
verilog_design2_top: 'dowitcher'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 2400
threads: 8
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
YAML

cat > "$work/layout/job.yaml" <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
verilog_design1_top: 'dowitcher'
verilog_design2_top: 'dowitcher'
liberty_files: [$liberty]
registers: paired
cloned_gates: allow
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 2400
threads: 8
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
YAML

# Run one proof in its folder; only exit 0 passes
prove() {
    echo "equiv: proving $2, log in $1/out/eqcheck.log"
    set +e
    (cd "$1" && eqcheck --config job.yaml)
    status=$?
    set -e
    tail -2 "$1/out/eqcheck.log" || true
    if [ $status -ne 0 ]; then
        echo "equiv: FAIL, $2 (exit $status; 1 differs, 2 no answer, 3 to 5 refused or could not run)"
        exit 1
    fi
}
prove "$work" "the synthesized netlist against the RTL"
prove "$work/layout" "the last netlist against the synthesized one"
echo "equiv: PASS"
