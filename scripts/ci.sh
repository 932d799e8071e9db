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

# Bench, design rules, coverage and mutants on release 1.0's RTL
step function signoff run signoff/cqw.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j 8

# The benches of releases 1.1, 2.0, 2.1 and 3.0 on their patched copies of
# the sources, beside the flow. Release 3.0's layout is built and signed off
# by make signoff alone.
mkdir -p build
make eco-src spares-src command-src errata-src > build/ci-src.log 2>&1
sources=$?
{
    signoff run signoff/cqw-hysteresis.toml --only lock,design,bench --out build/signoff/ci-hysteresis -j 2
    echo "verdict $?"
    signoff run signoff/cqw-spares.toml --only lock,design,bench --out build/signoff/ci-spares -j 2
    echo "verdict $?"
    signoff run signoff/cqw-command.toml --only lock,design,bench --out build/signoff/ci-command -j 2
    echo "verdict $?"
    signoff run signoff/cqw-errata.toml --only lock,design,bench --out build/signoff/ci-errata -j 2
    echo "verdict $?"
} > build/ci-patched-benches.log 2>&1 &
patched_benches=$!

# Proofs of release 3.0's surviving mutants on its patched RTL, and their
# bad inputs, also beside the flow
{
    make errata-mutant-proofs
    echo "proofs $?"
    make errata-mutant-proofs-bad
    echo "bad inputs $?"
} > build/ci-errata-proofs.log 2>&1 &
errata_proofs=$!

# Release 3.0's flow through the spare stage and the stitched chains, its
# spares after legalization, the equivalence of the stitched netlist with
# the patched RTL and the early constraint check
step flow make errata-ci-flow
step spares make errata-own-spares-placed
step spares-check-rejects-bad-input make errata-spares-check-bad-placed
step equiv make errata-equiv
step early make errata-early

# Every bench run at the first seeds on each release
step regress make regress REGRESS_SEEDS=1..5 REGRESS_JOBS=4

# Bad inputs of the project's checks, and the proofs of the bench's
# surviving mutants
step floorplan-check-rejects-bad-input make check-floorplan-bad
step pin-order-rejects-bad-input make pin-order-bad
step mutant-proofs make mutant-proofs
step mutant-proofs-reject-bad-input make mutant-proofs-bad

patched_benches() {
    wait "$patched_benches"
    cat build/ci-src.log build/ci-patched-benches.log
    [ "$sources" -eq 0 ] && [ "$(grep -c '^verdict 0$' build/ci-patched-benches.log)" -eq 4 ] \
        && [ "$(grep -c '^SIGNOFF PARTIAL' build/ci-patched-benches.log)" -eq 4 ]
}
step patched-benches patched_benches

errata_proofs() {
    wait "$errata_proofs"
    cat build/ci-errata-proofs.log
    grep -q '^proofs 0$' build/ci-errata-proofs.log && grep -q '^bad inputs 0$' build/ci-errata-proofs.log
}
step errata-mutant-proofs errata_proofs

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
