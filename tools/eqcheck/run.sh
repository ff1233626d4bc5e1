#!/bin/bash
# usage: tools/eqcheck/run.sh DEF|NETLIST STAGES_DIR [WORK_DIR]
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd -P)
layout=$(realpath "$1")
stages=$(realpath "$2")
platform=$project/build/platform/asap7
top=jambolan_tlb
mkdir -p "${3:-$project/build/equiv}"

# without the synthesis stages as hints the proof ends undecided
if [ ! -f "$stages/hints.lec" ]; then
    echo "no synthesis stages in $stages"
    exit 5
fi

# the checker refuses paths through links, and inputs in its own folder
work=$(cd "${3:-$project/build/equiv}" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"
cd "$work"

libs=()
for flavour in LVT SLVT; do
    libs+=("$platform"/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*)
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_128x64.lib")
rtl=$(cd "$project" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${EQUIV_DESIGN:-design.json}")

# netlist of the placed layout
if [[ $layout == *.v ]]; then
    cp "$layout" in/placed.v
else
    PLATFORM_DIR=$platform DEF=$layout NETLIST=in/placed.v \
        openroad -no_splash -exit "$project/tools/eqcheck/placed_netlist.tcl" > in/placed_netlist.log 2>&1 \
        || { tail -20 in/placed_netlist.log; exit 5; }
fi

# scan outputs leave the comparison; scan_en is held at 0 below
python3 - in/placed.v in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out output in the netlist")
open(sys.argv[2], "w").write(head + ";" + body)
PY

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out -o in/ref.v --json in/ref.json \
    $(for file in $rtl; do echo "$project/$file"; done) > in/ref.log 2>&1 \
    || { tail -20 in/ref.log; exit 4; }

cp -r "$stages" in/stages

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "budget_wall_s: 1200"
    echo "threads: 4"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "hints: ['in/stages']"
} > job.yaml

set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equivalence exit $status (0 is a proof)"
exit $status
