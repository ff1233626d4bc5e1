#!/bin/bash
# usage: [DESIGN_JSON=FILE] xprop.sh [SEED]   RTL of design.json
#        NETLIST_FILES="A.v ..." xprop.sh [SEED]
set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$here")
seed=${1:-1}
SIM=${SIM:-$project/tools/checks_sim.sh}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${WORK:-$project/build/checks/xprop}
TB=${TB:-$here/xprop_tb.sv}
mkdir -p "$WORK"

# file list
files=$WORK/files.f
if [ -n "${NETLIST_FILES:-}" ]; then
    kind=netlist
    python3 "$here/xprop_cell_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$WORK/asap7_cells.v" || {
        echo "xprop FAIL (no cell models)"; exit 1; }
    { echo "$WORK/asap7_cells.v"; ls "$project"/models/fakeram*.sv; printf '%s\n' $NETLIST_FILES; } > "$files"
else
    kind=rtl
    { ls "$project"/models/*.sv
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$project/${DESIGN_JSON:-design.json}" \
          | sed "s|^|$project/|"; } > "$files"
fi
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "xprop: $file not found"
        echo "xprop FAIL ($kind not simulated)"
        exit 1
    fi
done < "$files"

# simulation
log=$WORK/xprop_${kind}_$seed.log
"$SIM" "$files" "$TB" xprop_tb "$seed" "$kind" > "$log" 2>&1
status=$?
grep -E 'xprop:|Error|error' "$log" | head -30
summary=$(grep -E '^xprop: [0-9]+ clk samples' "$log")
if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$log"; then
    echo "xprop $kind seed $seed: ${summary#xprop: } PASS"
    exit 0
fi
echo "xprop $kind seed $seed: ${summary#xprop: }${summary:+, }simulator exit $status, log $log FAIL"
exit 1
