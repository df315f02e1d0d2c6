#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

# Run one named check, print its verdict and add it to a result file
check() {
  local results="$1" name="$2"
  shift 2
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    echo "=== $name: PASS ($(( $(date +%s) - start )) s)"
    echo "PASS $name" >> "$results"
  else
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
    echo "FAIL $name" >> "$results"
  fi
}

# Released block and release 1.1, in this shell
released() {
  local results="$1"
  check "$results" function signoff run signoff/crozon.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
  check "$results" eco-function bash -c "make eco-sources && signoff run signoff/crozon_bypass.toml --only lock,design,bench --out build/signoff/ci-eco-function"
  check "$results" model python3 model/check_convergence.py
  check "$results" place make place
  check "$results" equivalence make equiv
  check "$results" early make early
  check "$results" floorplan make check-floorplan
}

# Low-power derivative, beside the released block
# It builds only under build/crozon_low_power, so the two streams share no
# file that either writes.
derivative() {
  local results="$1"
  check "$results" lp-function bash -c "make lp-sources && signoff run signoff/crozon_low_power.toml --only lock,design,bench --out build/signoff/ci-lp-function"
  check "$results" lp-place make lp-place
  check "$results" lp-early make lp-early
  check "$results" lp-floorplan make lp-check-floorplan
}

# Speed grade, beside the other two
# Its RTL is release 1.2's, which the derivative's stream checks, so this
# stream runs its layout checks alone. It builds only under
# build/crozon_fast.
grade() {
  local results="$1"
  check "$results" fast-place make fast-place
  check "$results" fast-early make fast-early
  check "$results" fast-floorplan make fast-check-floorplan
}

# Spare-cell base and the metal change, beside the others
# The base is the grade's RTL placed with spare cells, under
# build/crozon_fast_spares; the change's patched sources are checked by the
# sign-off's lock, design and bench items.
spares() {
  local results="$1"
  check "$results" spares-place make spares-place
  check "$results" spares-early make spares-early
  check "$results" spares-floorplan make spares-check-floorplan
  check "$results" metal-function signoff run signoff/crozon_fast_metal.toml --only lock,design,bench --out build/signoff/ci-metal-function
}

# Check that the pin order and bump map are as committed before the
# streams start, since all of them read both, and copy the patched sources
# that two streams share
make --no-print-directory pin-order bumps
make --no-print-directory fast-sources metal-sources

# Run the four streams, all but the released block's into logs that are
# printed at the end
results="build/logs/ci_released.txt build/logs/ci_derivative.txt build/logs/ci_grade.txt build/logs/ci_spares.txt"
rm -f $results
derivative build/logs/ci_derivative.txt > build/logs/ci_derivative.log 2>&1 &
derivative_stream=$!
grade build/logs/ci_grade.txt > build/logs/ci_grade.log 2>&1 &
grade_stream=$!
spares build/logs/ci_spares.txt > build/logs/ci_spares.log 2>&1 &
spares_stream=$!
released build/logs/ci_released.txt
wait $derivative_stream $grade_stream $spares_stream
echo "=== derivative stream (build/logs/ci_derivative.log)"
grep "^===" build/logs/ci_derivative.log
echo "=== grade stream (build/logs/ci_grade.log)"
grep "^===" build/logs/ci_grade.log
echo "=== spare-cell stream (build/logs/ci_spares.log)"
grep "^===" build/logs/ci_spares.log

# Count every check; a check that left no verdict counts as failed
expected=18
passed=$(cat $results 2>/dev/null | grep -c "^PASS")
failed=$(cat $results 2>/dev/null | grep -c "^FAIL")
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) verdicts for $expected checks"
  failed=$((expected - passed))
fi
if [ "$failed" -gt 0 ]; then
  echo "failed: $(cat $results 2>/dev/null | grep "^FAIL" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
