#!/bin/bash
# Equivalence of the flow's last netlist with the RTL
# Usage: tools/equiv.sh NETLIST STAGES_DIR RTL_LIST WORK_DIR
set -euo pipefail
netlist=$1
stages=$2
rtl_list=$3
work=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# Work in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

files=$(grep -v '^+incdir+' "$rtl_list" | tr '\n' ' ')
includes=$(grep '^+incdir+' "$rtl_list" | sed 's/^+incdir+/-I /' | tr '\n' ' ')
lib_args=$(printf -- '--lib %s ' "${libs[@]}")

# Write the reference without the scan outputs, which only the netlist drives
echo "equiv: writing the reference from $rtl_list"
gatesyn ref --top dowitcher $lib_args --remove-port scan_out $includes -o "$work/in/ref.v" \
    --findings "$work/out/findings.txt" $files

# Copy the netlist with scan_out turned into an inner wire
echo "equiv: copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PY'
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
    sys.exit('equiv: no scan_out declaration in the netlist')
open(sys.argv[2], 'w').write(text[:start] + head + body)
PY
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dowitcher'
verilog_design2_top: 'dowitcher'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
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

echo "equiv: proving, log in $work/out/eqcheck.log"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
tail -5 out/eqcheck.log || true
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status; 1 differs, 2 no answer, 3 to 5 refused or could not run)"
    exit 1
fi
echo "equiv: PASS"
