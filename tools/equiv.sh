#!/bin/bash
# ============================================================================
# equiv.sh
# eqcheck of a layout netlist against the RTL
# ============================================================================

set -euo pipefail

netlist=$1
folder=$2
root=$(pwd -P)

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/ref" "$work/net"
mkdir -p "$work/ref" "$work/net"

libs="$SLOW_CELL_LIBS $SLOW_MACRO_LIBS"
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$(realpath "$lib")"; done)
sources=$(for file in $RTL_SOURCES; do realpath "$file"; done)

# Scan is compared in functional mode: scan_en is held at 0, and scan_out,
# which the RTL ties low, is taken off both designs.
gatesyn ref --top "$TOP" $lib_args --remove-port scan_out --threads "$THREADS" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $sources > "$work/ref.log" 2>&1

# The netlist without the scan outputs
python3 - "$netlist" "$work/net/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
if not count:
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"^\s*output\s*(\[7:0\])?\s*scan_out\s*;\s*$", "", text, flags=re.M)
text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\s*$", "", text, flags=re.M)
text = re.sub(r"\.\w+\(scan_out\[\d+\]\)", lambda m: m.group(0).split("(")[0] + "()", text)
open(sys.argv[2], "w").write(text)
EOF

# Don't-care values where the reference has undriven or x bits
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

stages=""
if [ -d "$root/$BUILD_DIR/synth_stages" ]; then
    rm -rf "$work/net/stages"
    cp -r "$root/$BUILD_DIR/synth_stages" "$work/net/stages"
    stages="hints: ['net/stages']"
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ctl_clk', 'sns_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 3600
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
$stages
EOF

cd "$work"
eqcheck --config job.yaml
