#!/usr/bin/env bash
# ============================================================================
# regress.sh
# Seed regression of the bench on every release
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Every run of the bench draws its stimulus from the generator that +seed
# seeds, so every run of each design description is taken at every seed.
# REGRESS_SEEDS holds seeds and ranges such as "1..20" or "3 7 11".
seeds_wanted=${REGRESS_SEEDS:-1..20}
jobs=${REGRESS_JOBS:-3}
designs=${REGRESS_DESIGNS:-design.json designs/cqw-hysteresis.json designs/cqw-spares.json designs/cqw-command.json designs/cqw-errata.json}
work=build/tb-regress

seeds=()
for item in ${seeds_wanted//,/ }; do
    if [[ $item =~ ^([0-9]+)\.\.([0-9]+)$ ]]; then
        for ((seed = BASH_REMATCH[1]; seed <= BASH_REMATCH[2]; seed++)); do
            seeds+=("$seed")
        done
    elif [[ $item =~ ^[0-9]+$ ]]; then
        seeds+=("$item")
    else
        echo "regress: seed list '$seeds_wanted' not understood"
        exit 2
    fi
done
if [ ${#seeds[@]} -eq 0 ]; then
    echo "regress: no seeds in '$seeds_wanted'"
    exit 2
fi

# Each run takes up to two threads, one simulating and two while building.
if ! [[ $jobs =~ ^[1-6]$ ]]; then
    echo "regress: REGRESS_JOBS must be 1 to 6, not '$jobs'"
    exit 2
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
list="$work/runs.txt"
: > "$list"

for design in $designs; do
    if [ ! -f "$design" ]; then
        echo "regress: $design not found"
        exit 2
    fi

    # The patched copy must exist, or its runs would fail for that alone
    if ! python3 - "$design" <<'EOF'
import json, os, sys
bench = json.load(open(sys.argv[1]))["bench"]
missing = [name for name in bench["files"] if not os.path.isfile(name)]
if missing:
    print(f"regress: {sys.argv[1]} names missing bench files, first {missing[0]} (make eco-src spares-src command-src errata-src)")
    sys.exit(1)
EOF
    then
        exit 2
    fi

    tag=$(basename "$design" .json)
    python3 - "$design" "$tag" "${seeds[@]}" >> "$list" <<'EOF'
import json, re, sys
design, tag, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
for run in json.load(open(design))["bench"]["plusargs"]:
    words = [word for word in run.split() if not word.startswith("+seed=")]
    test = words[0].split("=", 1)[1]
    for seed in seeds:
        print(f"{tag}\t{test}\t{seed}\t{design}\t{' '.join(words)} +seed={seed}")
EOF
done

total=$(wc -l < "$list")
echo "regress: $total runs, seeds ${seeds[*]}, $jobs at a time"

# One work folder a run, since the bench script keeps its file list there
run_one() {
    local tag=$1 test=$2 seed=$3 design=$4 plusargs=$5
    local folder="$work/$tag/${test}_$seed"
    mkdir -p "$folder"
    if DESIGN_JSON="$design" BENCH_WORK="$folder" tools/run_bench.sh "$plusargs" > "$folder/result.txt" 2>&1; then
        status=pass
    else
        status=fail
    fi
    printf '%s\t%s\t%s\t%s\n' "$tag" "$test" "$seed" "$status" > "$folder/status.txt"
}
export -f run_one
export work

start=$(date +%s)
tr '\n' '\0' < "$list" | xargs -0 -P "$jobs" -I {} bash -c 'IFS=$'"'"'\t'"'"' read -r tag test seed design plusargs <<< "$1"; run_one "$tag" "$test" "$seed" "$design" "$plusargs"' _ {}
seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

python3 - "$list" "$work" "$seconds" <<'EOF'
import os, sys
from collections import OrderedDict
listing, work, seconds = sys.argv[1], sys.argv[2], int(sys.argv[3])
table = OrderedDict()
passed = failed = 0
for line in open(listing):
    tag, test, seed = line.rstrip("\n").split("\t")[:3]
    folder = os.path.join(work, tag, f"{test}_{seed}")
    status = "missing"
    try:
        status = open(os.path.join(folder, "status.txt")).read().split("\t")[3].strip()
    except (OSError, IndexError):
        pass
    row = table.setdefault((tag, test), {"runs": 0, "failed": [], "first": ""})
    row["runs"] += 1
    if status == "pass":
        passed += 1
        continue
    failed += 1
    row["failed"].append(int(seed))
    if not row["first"]:
        reason = "no result"
        try:
            for text in open(os.path.join(folder, "result.txt")):
                if text.startswith("FAIL"):
                    reason = " ".join(text.split()[1:])
                    break
        except OSError:
            pass
        row["first"] = f"seed {seed}: {reason}"
print(f"{'design':<16} {'run':<12} {'seeds':>5} {'failed':>6}  failing seeds")
for (tag, test), row in table.items():
    seeds = " ".join(str(seed) for seed in sorted(row["failed"])) or "-"
    print(f"{tag:<16} {test:<12} {row['runs']:>5} {len(row['failed']):>6}  {seeds}")
for (tag, test), row in table.items():
    if row["first"]:
        print(f"first failure of {tag} {test}, {row['first'][:150]}")
print(f"regress: {seconds} s, logs in {work}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
