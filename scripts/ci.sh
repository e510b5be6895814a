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
step tool-names make tool-names-check
step tool-names-bad make tool-names-check-bad

# FUNCTION
step function signoff run signoff/cft.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step eco1-source make eco1-source
step eco1-function signoff run signoff/cft_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1_function
step grade-source make grade-source
step grade-function signoff run signoff/cft_1200.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_grade_function
step grade-bench-bad make grade-bench-bad
step spare-source make spare-source
step spare-function signoff run signoff/cft_1200_spare.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_spare_function
step spare-bench-bad make spare-bench-bad
step metal-eco-source make metal-eco-source
step metal-eco-function signoff run signoff/cft_1200_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_metal_eco_function
step metal-eco-bench-bad make metal-eco-bench-bad
step compact-source make compact-source
step compact-function signoff run signoff/cft_1200_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_compact_function
step compact-bench-bad make compact-bench-bad

# LAYOUT THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad
step equivalence make equivalence
step early make early

# 1.2 GHZ GRADE THROUGH GLOBAL PLACEMENT
# It starts from the released floorplan that the steps above built.
step grade-flow make grade-flow
step grade-floorplan-check make grade-check-floorplan
step grade-equivalence make grade-equivalence
step grade-early make grade-early

# SPARE LAYOUT THROUGH GLOBAL PLACEMENT
# The spare check runs on the placed layout, and must fail on its bad layouts
# and on a database with an unlisted use of a spare.
step spare-flow make spare-flow
step spare-floorplan-check make spare-check-floorplan
step spare-equivalence make spare-equivalence
step spare-early make spare-early
step spare-check make spare-check
step spare-check-bad make spare-check-bad
step spare-check-used-bad make spare-check-used-bad SPARE_CHECK_DB=build/cft_1200_spare/dplace.odb

# COMPACT DERIVATIVE THROUGH GLOBAL PLACEMENT
# Its floorplan check holds the slot, the channels, the backend pair and each
# edge's pin sequence, and must fail on two swapped header pins.
step compact-flow make compact-flow
step compact-floorplan-check make compact-check-floorplan
step compact-floorplan-check-bad make compact-check-floorplan-bad
step compact-equivalence make compact-equivalence
step compact-early make compact-early

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
