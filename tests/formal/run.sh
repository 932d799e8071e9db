#!/bin/sh
# ============================================================================
# run.sh
# Run one mutant proof in a scratch folder
# ============================================================================
#
# Usage, from the repository root:
#   tests/formal/run.sh [--bmc DEPTH | --deep DEPTH] PROOF [FOLDER] [NAME=VALUE ...]
# PROOF is counters_write, order_link, release_issue, or for release 3.0's
# RTL errata_counters_write or errata_order_link. NAME=VALUE pairs
# become defines in front of the checks. --bmc searches for a trace from
# reset up to DEPTH cycles instead of proving, --deep does the same on the
# AIG engine for long traces. Both always exit nonzero. PROOF_RTL names
# another RTL folder, such as a release's patched copy.

set -eu

bmc_depth=
bmc_engine=
case ${1:-} in
    --bmc)  bmc_depth=$2; bmc_engine="smtbmc yices"; shift 2 ;;
    --deep) bmc_depth=$2; bmc_engine="abc bmc3"; shift 2 ;;
esac

if [ $# -lt 1 ]; then
    echo "usage: $0 [--bmc DEPTH | --deep DEPTH] PROOF [FOLDER] [NAME=VALUE ...]" >&2
    exit 2
fi

proof=$1
shift
folder=/var/cache/cqw-mutants/$proof
if [ $# -gt 0 ]; then
    folder=$1
    shift
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(cd "${PROOF_RTL:-$root/rtl}" && pwd)

case $proof in
    counters_write) unit=cqw_counters ;;
    order_link)     unit=cqw_order ;;
    release_issue)  unit=cqw_release ;;
    errata_counters_write) unit=cqw_counters ;;
    errata_order_link)     unit=cqw_order ;;
    *)
        echo "unknown proof: $proof" >&2
        exit 2
        ;;
esac

[ -f "$here/$proof.sby" ] || { echo "missing $here/$proof.sby" >&2; exit 2; }

# Fresh copy of the RTL with the checks placed inside the unit. A folder
# is only cleared when an earlier run made it.
if [ -d "$folder" ] && [ -n "$(ls -A "$folder")" ] && [ ! -f "$folder/checks.svh" ]; then
    echo "$folder is not empty and not from an earlier run" >&2
    exit 2
fi
rm -rf "$folder"
mkdir -p "$folder/rtl"
cp "$rtl"/*.sv "$folder/rtl/"
cp "$here/$proof.sby" "$here/$proof.svh" "$here/free_models.sv" "$folder/"

{
    for pair in "$@"; do
        echo "\`define ${pair%%=*} ${pair#*=}"
    done
    echo "\`include \"$proof.svh\""
} > "$folder/checks.svh"

# Put the include in front of the unit's last endmodule
awk -v last="$(grep -n '^endmodule' "$rtl/$unit.sv" | tail -1 | cut -d: -f1)" '
    NR == last { print "`include \"checks.svh\"" }
    { print }
' "$rtl/$unit.sv" > "$folder/rtl/$unit.sv"

# Bounded search, for traces deeper than the proof
if [ -n "$bmc_depth" ]; then
    sed -i -e "s/^mode prove/mode bmc/" -e "s/^depth .*/depth $bmc_depth/" \
        -e "s/^smtbmc .*/$bmc_engine/" -e "s/^timeout .*/timeout 3600/" "$folder/$proof.sby"
fi

cd "$folder"
start=$(date +%s)
status=0
sby -f "$proof.sby" > sby.log 2>&1 || status=$?
end=$(date +%s)

tail -n 12 sby.log
echo "$proof: sby exit $status after $((end - start)) s, log in $folder/sby.log"

if [ -n "$bmc_depth" ]; then
    echo "$proof: bounded search only, NOT PROVED"
    exit 1
fi

# Anything but a complete proof fails, including a bounded or undecided run
if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS' sby.log; then
    echo "$proof: NOT PROVED"
    exit 1
fi
echo "$proof: PROVED"
