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

# Bring the generated pin order and bump map up to date before the streams
# start, since both read them and a fresh checkout's dates may call for them
make --no-print-directory pin-order bumps

# Run both streams, the derivative's into a log that is printed at the end
rm -f build/logs/ci_released.txt build/logs/ci_derivative.txt
derivative build/logs/ci_derivative.txt > build/logs/ci_derivative.log 2>&1 &
stream=$!
released build/logs/ci_released.txt
wait $stream
echo "=== derivative stream (build/logs/ci_derivative.log)"
grep "^===" build/logs/ci_derivative.log

# Count every check; a check that left no verdict counts as failed
expected=11
passed=$(cat build/logs/ci_released.txt build/logs/ci_derivative.txt 2>/dev/null | grep -c "^PASS")
failed=$(cat build/logs/ci_released.txt build/logs/ci_derivative.txt 2>/dev/null | grep -c "^FAIL")
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) verdicts for $expected checks"
  failed=$((expected - passed))
fi
if [ "$failed" -gt 0 ]; then
  echo "failed: $(cat build/logs/ci_released.txt build/logs/ci_derivative.txt 2>/dev/null | grep "^FAIL" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
