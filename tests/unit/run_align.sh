#!/bin/bash
# Builds align_tb against the whole RTL and runs each of its tests.
# Usage: tests/unit/run_align.sh [WORK_DIR] [TEST ...]   (default build/unit/align, all tests)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/align}
shift || true
tests=${*:-ramp registers commands firing}

command -v verilator > /dev/null
cd "$root"
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module align_tb -Mdir "$work/obj" -o align_tb \
  tests/unit/models/ICGx1_ASAP7_75t_R.sv tests/unit/models/fakeram7_256x32.sv tests/unit/models/fakeram_256x64.sv \
  "${sources[@]}" tests/unit/align_tb.sv > "$work/build.log" 2>&1

failed=0
for test in $tests; do
  "$work/obj/align_tb" "+test=$test" > "$work/$test.log" 2>&1 || true
  if grep -qx "BENCH PASS" "$work/$test.log" && ! grep -q "BENCH FAIL" "$work/$test.log"; then
    echo "$test: $(grep -m 1 "checks," "$work/$test.log")"
  else
    grep -m 5 "error" "$work/$test.log" || true
    echo "$test: FAILED"
    failed=1
  fi
done
exit $failed
