#!/usr/bin/env sh
# Runs the landing checks in order, keeps going after a failure, and ends with the count.
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $OUT/$name.log:"
    tail -n 25 "$OUT/$name.log"
  fi
}

# model and cases
step model_tests python3 -m pytest -q tests/test_model.py
step cases_current python3 tests/gen_cases.py --check
step documents sh -c 'for f in doc/*.rst; do python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'

# lock-step comparison with release 1.2's RTL, then the same on a planted missed load
step lockstep make lockstep lockstep-fault

# flow through global placement and its legal placement, with the constraint and supply checks
step flow_global_place make flow-ci

# function: lock, design, bench on the RTL, coverage and mutants, and every goal: throughput,
# latency and the timing loop from the bench, the outline from the legal placement (power_mw
# needs the routed layout and is judged by make signoff only)
step signoff_function signoff run signoff/qrx_dsp.toml --only lock,design,bench,coverage,mutants,placement,goals \
  -D odb=build/flow/3_place_legal.odb -D goals=placed --out "$OUT/signoff_function"

# early sign-off of the global placement
step signoff_early signoff run signoff/qrx_dsp.toml --early build/flow/3_place_gp.odb --out "$OUT/signoff_early"

# the 1.1 GHz grade: its lock, design and bench checks on the RTL at 11:1, its flow through global
# placement with the constraint and supply checks, the outline, and early sign-off of that placement
step flow_global_place_1100mhz make GRADE=1100mhz flow-ci
step signoff_1100mhz_function signoff run signoff/qrx_dsp_1100mhz.toml --only lock,design,bench,placement,goals \
  -D odb=build/flow_1100mhz/3_place_legal.odb -D goals=placed --out "$OUT/signoff_1100mhz_function"
step signoff_1100mhz_early signoff run signoff/qrx_dsp_1100mhz.toml --early build/flow_1100mhz/3_place_gp.odb \
  --out "$OUT/signoff_1100mhz_early"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
