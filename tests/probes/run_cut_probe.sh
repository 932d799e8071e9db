#!/usr/bin/env bash
# ============================================================================
# run_cut_probe.sh
# One cut_access case with the core request probe
# ============================================================================
#
# Usage: tests/probes/run_cut_probe.sh [--verilator] [CASE]
# Runs case CASE (38 unless given) of the cut_access run on release 2.0's
# RTL with release 2.1's bench, and prints the probe's rows and the bench's
# failures. DESIGN_JSON names another copy, such as designs/cqw-command.json.

set -u
cd "$(dirname "$0")/../.."

options=()
if [ "${1:-}" = "--verilator" ]; then
    options+=(--verilator)
    shift
fi
case_number=${1:-38}
design=${DESIGN_JSON:-build/cqw-command-base/design.json}
work=build/cut_probe

# Patched copy of the base
if [ "$design" = build/cqw-command-base/design.json ]; then
    make --no-print-directory command-base-src > /dev/null
fi

# Bench with the probe
rm -f "$work"/*test_cut_access*.log
DESIGN_JSON=$design BENCH_WORK=$work EXTRA_FILES=tests/probes/cut_access_probe.sv \
    tools/run_bench.sh "${options[@]}" "test=cut_access +cut_case=$case_number"
status=$?

# Probe rows and failures
log=$(ls "$work"/*test_cut_access*.log | head -1)
grep -E '^PROBE|^TRACE|cut_access case|BENCH' "$log"
exit $status
