#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints the tally.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# DOCUMENTS
step docs make docs-check
step docs-bad make docs-check-bad

# FUNCTION
step function signoff run signoff/cft.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step eco1-source make eco1-source
step eco1-function signoff run signoff/cft_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1_function

# LAYOUT THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad
step equivalence make equivalence
step early make early

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
