#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Generate, compile and check the Murphi models
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models="protocol pipeline"
threads=3
time_limit=300
output="$root/build/model"
run_faults=0

while [ $# -gt 0 ]; do
    case "$1" in
        --faults)     run_faults=1 ;;
        --threads)    threads=$2; shift ;;
        --time-limit) time_limit=$2; shift ;;
        --output)     output=$2; shift ;;
        --model)      models=$2; shift ;;
        *)            echo "usage: $0 [--faults] [--model NAME] [--threads N] [--time-limit S] [--output DIR]" >&2
                      exit 2 ;;
    esac
    shift
done

# ============================================================================
# Model checker
# ============================================================================

if ! command -v rumur > /dev/null; then
    apt-get update
    apt-get install -y rumur
fi
mkdir -p "$output"

# Every rule of the protocol model uses up a budget, so a stuck state is a
# deadlock. The pipeline model idles by cycles, so it keeps the default
# check, in which a state whose every rule leaves it unchanged is a deadlock.
checker_options() {
    case "$1" in
        protocol) echo "--deadlock-detection stuck" ;;
        *)        echo "--deadlock-detection stuttering" ;;
    esac
}

# ============================================================================
# Build and run one model
# ============================================================================

# run_model NAME SOURCE TAG: leaves TAG.log in the output folder and returns
# the verifier's status, 124 on a time-out
run_model() {
    local name=$1 source=$2 tag=$3
    local status=0

    rumur --threads "$threads" --pack-state off $(checker_options "$name") \
        --output "$output/$tag.c" "$source" > "$output/$tag.generate.log" 2>&1 || return 90
    cc -O2 -mcx16 -o "$output/$tag" "$output/$tag.c" -lpthread \
        > "$output/$tag.compile.log" 2>&1 || return 91
    timeout "$time_limit" "$output/$tag" > "$output/$tag.log" 2>&1 || status=$?
    return $status
}

summary() {
    grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$1" | tail -1 \
        | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s.*/\1 states in \3 s/'
}

first_error() {
    awk '/error trace for the error/ { getline; getline; print; exit }
         /cover ".*" not hit/ { print; exit }' "$1" | sed -E 's/^[[:space:]]+//'
}

failures=0

# ============================================================================
# Models as specified
# ============================================================================

for name in $models; do
    status=0
    run_model "$name" "$root/model/$name.m" "$name" || status=$?
    log="$output/$name.log"
    if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$(summary "$log")" ]; then
        echo "$name: pass, $(summary "$log")"
    elif [ $status -eq 124 ]; then
        echo "$name: FAIL, time-out after $time_limit s"
        failures=$((failures + 1))
    elif [ $status -eq 90 ] || [ $status -eq 91 ]; then
        echo "$name: FAIL, model did not build (see $output/$name.generate.log, $output/$name.compile.log)"
        failures=$((failures + 1))
    else
        echo "$name: FAIL, $(first_error "$log")"
        failures=$((failures + 1))
    fi
done

# ============================================================================
# Fault switches: each must be caught
# ============================================================================

fault_list="
protocol FAULT 1
protocol FAULT 2
protocol FAULT 3
protocol FAULT 4
protocol FAULT 5
protocol STRICT 1
pipeline FAULT 1
pipeline FAULT 2
pipeline FAULT 3
pipeline FAULT 4
pipeline FAULT 5
pipeline FAULT 7
"

if [ $run_faults -eq 1 ]; then
    while read -r name switch value; do
        [ -n "$name" ] || continue
        case " $models " in *" $name "*) ;; *) continue ;; esac
        tag="${name}_${switch,,}_$value"
        source="$output/$tag.m"
        sed -E "s/^(  $switch +): 0;/\1: $value;/" "$root/model/$name.m" > "$source"
        if ! grep -Eq "^  $switch +: $value;" "$source"; then
            echo "$tag: FAIL, switch $switch not found"
            failures=$((failures + 1))
            continue
        fi

        status=0
        run_model "$name" "$source" "$tag" || status=$?
        log="$output/$tag.log"
        if [ $status -eq 1 ] && grep -q 'error trace for the error' "$log"; then
            echo "$tag: caught, $(first_error "$log"), $(summary "$log")"
        else
            echo "$tag: FAIL, fault not caught (status $status)"
            failures=$((failures + 1))
        fi
    done <<< "$fault_list"
fi

if [ $failures -ne 0 ]; then
    echo "models: $failures failed"
    exit 1
fi
echo "models: all passed"
