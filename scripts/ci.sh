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

# The release 1.1 bench on the patched copy of the sources, beside the flow
mkdir -p build
make eco-src > build/ci-eco-src.log 2>&1
eco_source=$?
signoff run signoff/cqw-hysteresis.toml --only lock,design,bench \
    --out build/signoff/ci-hysteresis -j 4 > build/ci-hysteresis.log 2>&1 &
eco_bench=$!

# Flow through global placement, its equivalence and its constraints
step flow make ci-flow
step equiv make equiv
step early make early
step floorplan-check-rejects-bad-input make check-floorplan-bad
step pin-order-rejects-bad-input make pin-order-bad

# Proofs of the bench's surviving mutants, and their rejection of bad inputs
step mutant-proofs make mutant-proofs
step mutant-proofs-reject-bad-input make mutant-proofs-bad

hysteresis_bench() {
    wait "$eco_bench"
    local verdict=$?
    cat build/ci-eco-src.log build/ci-hysteresis.log
    [ "$eco_source" -eq 0 ] && [ "$verdict" -eq 0 ] && grep -q '^SIGNOFF PARTIAL' build/ci-hysteresis.log
}
step hysteresis-bench hysteresis_bench

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
