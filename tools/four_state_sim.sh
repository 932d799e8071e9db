#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh
# Four-state netlist simulation in poppy
# ============================================================================
#
# Usage: tools/four_state_sim.sh FILES.f TOP LOG [SECONDS]
# Registers start unknown and the cells' timing blocks are off. The log
# holds the bench's lines; the exit code is poppy's.

set -u

files=$1
top=$2
log=$3
seconds=${4:-1800}

timeout "$seconds" poppy sim -f "$files" --top "$top" --seed 1 -nospecify \
    --threads 1 --build-threads 3 > "$log" 2>&1
