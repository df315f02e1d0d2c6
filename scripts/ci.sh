#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named check and count it
check() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# Sign-off on the sources
check function signoff run signoff/crozon.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Sign-off of release 1.1's patched sources and bench
check eco-function bash -c "make eco-sources && signoff run signoff/crozon_bypass.toml --only lock,design,bench --out build/signoff/ci-eco-function"

# Model's own convergence check
check model python3 model/check_convergence.py

# Flow through global placement
check place make place

# Equivalence of the placed netlist with the RTL
check equivalence make equiv

# Constraints and taps on the placed layout
check early make early

# Floorplan and scan targets
check floorplan make check-floorplan

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
