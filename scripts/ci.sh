#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED"
    fi
}

# Bench, design rules, coverage and mutants on the RTL
step function signoff run signoff/cqw.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j 8

# Flow through global placement, its equivalence and its constraints
step flow make ci-flow
step equiv make equiv
step early make early
step floorplan-check-rejects-bad-input make check-floorplan-bad
step pin-order-rejects-bad-input make pin-order-bad

# Proofs of the bench's surviving mutants, and their rejection of bad inputs
step mutant-proofs make mutant-proofs
step mutant-proofs-reject-bad-input make mutant-proofs-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
