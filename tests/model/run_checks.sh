#!/usr/bin/env bash
# Reference model check runner
#
# run_checks.sh check   builds each bench twice and runs both builds
# run_checks.sh break   builds every BREAK_<NAME> variant and expects check NAME to fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model
here=$root/tests/model
sources=("$root/model/dowitcher_model_pkg.sv" "$here/channel_pkg.sv")
flags=(--binary -j 4 -Wall -Wno-UNUSEDSIGNAL "-I$root/model")
mkdir -p "$build"

# Build one bench into its own folder, with extra options after the name
compile() {
  local top=$1 dir=$2
  shift 2
  rm -rf "$dir"
  verilator "${flags[@]}" "$@" "${sources[@]}" "$here/$top.sv" --top "$top" -Mdir "$dir" > "$dir.build.log" 2>&1
}

# Run each bench with the default options and with function splitting off.
# Verilator 5.046 can reset block-local variables when it splits a long
# procedure, so the two logs must agree line for line. This comparison failed
# as it should on a copy whose model and channel_pkg had no no_inline_task
# metacomments. The two builds of a bench run side by side with 4 threads each.
check() {
  local status=0 top variant
  for top in model_check rls_drift; do
    echo "model tests: building $top (default and nosplit)"
    compile "$top" "$build/$top.default" &
    local default_job=$!
    compile "$top" "$build/$top.nosplit" --output-split-cfuncs 0 &
    local nosplit_job=$!
    wait "$default_job" || { echo "model tests: $top did not build, see $build/$top.default.build.log"; status=1; }
    wait "$nosplit_job" || { echo "model tests: $top did not build, see $build/$top.nosplit.build.log"; status=1; }
    for variant in default nosplit; do
      [ -x "$build/$top.$variant/V$top" ] || continue
      echo "model tests: running $top ($variant)"
      "$build/$top.$variant/V$top" > "$build/$top.$variant.log" 2>&1
      [ "$variant" = default ] && grep -v '^- ' "$build/$top.$variant.log" | grep -v '^%\|^\[0\]\|^Aborting'
    done
    if ! diff <(grep -E '^(PASS|FAIL|  )' "$build/$top.default.log") <(grep -E '^(PASS|FAIL|  )' "$build/$top.nosplit.log") > "$build/$top.split.diff"; then
      echo "FAIL split: $top gives different results with function splitting off, see $build/$top.split.diff"
      echo "FAIL split" >> "$build/$top.default.log"
    fi
  done
  local passed failed
  passed=$(cat "$build"/model_check.default.log "$build"/rls_drift.default.log 2>/dev/null | grep -c '^PASS')
  failed=$(cat "$build"/model_check.default.log "$build"/rls_drift.default.log 2>/dev/null | grep -c '^FAIL')
  echo "model tests: $passed passed, $failed failed"
  [ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}

# Build every broken variant once and expect its own check to fail
break_checks() {
  local seen=0 missed=0 name top label dir
  for name in LAMBDA ROUND RECIP OVSF CODES REMOD ZONE SEED ROUNDED DETECT SHIFT TRACK RECORD HOLD DRIFT; do
    case $name in
      RECORD|HOLD|DRIFT) top=rls_drift ;;
      *) top=model_check ;;
    esac
    label=$(echo "$name" | tr 'A-Z' 'a-z')
    dir=$build/break_$label
    echo "break: building $top with BREAK_$name"
    if compile "$top" "$dir" "+define+BREAK_$name" && ! "$dir/V$top" > "$dir.log" 2>&1 && grep -q "^FAIL $label:" "$dir.log"; then
      echo "PASS break_$label: $(grep "^FAIL $label:" "$dir.log" | head -1)"
      seen=$((seen + 1))
    else
      echo "FAIL break_$label: check $label did not fail with BREAK_$name, see $dir.log"
      missed=$((missed + 1))
    fi
  done
  echo "break: $seen passed, $missed failed"
  [ "$missed" -eq 0 ]
}

case ${1:-check} in
  check) check ;;
  break) break_checks ;;
  *) echo "usage: $0 [check|break]"; exit 2 ;;
esac
