#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Runs every testbench run in Poppy or Verilator
# ============================================================================
#
# Usage: tools/run_bench.sh [--verilator] [RUN ...]
# A RUN is a plusargs entry such as "test=stress +seed=1". Logs go to
# build/tb/, or to BENCH_WORK, which calls that run side by side must set
# apart. The workload and reorder logs are also checked against the
# reference model. DESIGN_JSON names another design description, and
# EXTRA_FILES lists further sources, such as a probe, built with the bench.
# BENCH_NUM_QUEUES (128 to 512) builds the bench with that NUM_QUEUES for
# the design, which otherwise keeps its own.

set -u
cd "$(dirname "$0")/.."

simulator=poppy
if [ "${1:-}" = "--verilator" ]; then
    simulator=verilator
    shift
fi

work=${BENCH_WORK:-build/tb}
mkdir -p "$work"
period_ns=1.25

# ----------------------------------------------------------------------------
# Files and runs
# ----------------------------------------------------------------------------

# Design files, bench files and runs come from design.json. The macro
# models, which sign-off takes from its configuration, are added here.
design=${DESIGN_JSON:-design.json}
python3 - "$design" > "$work/files.f" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
names = ["sim/models/cqw_sensor_pkg.sv"] + sorted(glob.glob("sim/models/*.sv"))
names += design["files"] + design["bench"]["files"]
seen = set()
for name in names:
    if name not in seen:
        seen.add(name)
        print(name)
EOF
for name in ${EXTRA_FILES:-}; do
    echo "$name" >> "$work/files.f"
done
defines=()
if [ -n "${BENCH_NUM_QUEUES:-}" ]; then
    if ! [[ $BENCH_NUM_QUEUES =~ ^[0-9]+$ ]] || [ "$BENCH_NUM_QUEUES" -lt 128 ] || [ "$BENCH_NUM_QUEUES" -gt 512 ]; then
        echo "BENCH_NUM_QUEUES must be 128 to 512, not '$BENCH_NUM_QUEUES'"
        exit 2
    fi
    defines=("+define+CQW_TB_NUM_QUEUES=$BENCH_NUM_QUEUES")
    echo "bench built for NUM_QUEUES $BENCH_NUM_QUEUES"
fi
mapfile -t default_runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")

if [ $# -gt 0 ]; then
    runs=()
    for run in "$@"; do
        runs+=("+${run#+}")
    done
else
    runs=("${default_runs[@]}")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ "$simulator" = verilator ]; then
    echo "building with Verilator"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
            --top-module cqw_tb "${defines[@]}" -f "$work/files.f" --Mdir "$work/obj_verilator" \
            -o cqw_tb_sim > "$work/build_verilator.log" 2>&1; then
        grep -E "%Error|error:" "$work/build_verilator.log" | head -20
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
    log="$work/${simulator}_${name//[=,]/_}.log"
    read -r -a plusargs <<< "$run"
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
        timeout 600 "$work/obj_verilator/cqw_tb_sim" "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    else
        timeout 900 poppy sim "${defines[@]}" -f "$work/files.f" --top cqw_tb --threads 1 --build-threads 2 \
            "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ $status -eq 0 ]; then
        passed=$((passed + 1))
        printf "PASS  %-22s %6.1f s  %s\n" "$name" "$seconds" "$figures"
    else
        failed=$((failed + 1))
        printf "FAIL  %-22s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|Error' "$log")"
    fi

    case "$name" in
        test=workload|test=workload,*|test=reorder|test=reorder,*)
            if python3 model/cqw_ref.py check "$log" > "$log.model" 2>&1; then
                passed=$((passed + 1))
                printf "PASS  %-22s model check\n" "$name"
            else
                failed=$((failed + 1))
                printf "FAIL  %-22s model check: %s\n" "$name" "$(grep -m1 'MODEL FAIL' "$log.model")"
            fi
            ;;
    esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
