#!/bin/bash
# usage: tests/run_check_cases.sh
set -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
cases=$project/tests/cases
work=$project/build/checks/cases
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
cd "$project" || exit 1

failures=0

# run a check that must fail, and whose last line must match the pattern
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local last
    last=$(tail -n 1 "$log")
    if [ $status -ne 0 ] && [[ $last =~ $pattern ]]; then
        echo "ok    $name: $last"
    else
        echo "MISS  $name: exit $status, last line: $last (log $log)"
        failures=$((failures + 1))
    fi
}

expect_pass() {
    local name=$1
    shift
    local log=$work/$name.log
    if "$@" > "$log" 2>&1; then
        echo "ok    $name: $(tail -n 1 "$log")"
    else
        echo "MISS  $name: exit $?, last line: $(tail -n 1 "$log") (log $log)"
        failures=$((failures + 1))
    fi
}

expect_fail slvt_share '^slvt_share 40\.0% \(limit 35%\) FAIL$' \
    python3 checks/slvt_share.py "$cases/slvt_share_40pct.v"

expect_fail strap_share '^strap_share 39\.7% \(M6 39\.7%, M7 21\.8%, limit 30%\) FAIL$' \
    python3 checks/strap_share.py "$cases/strap_share_35pct.def"
grep -v '^TRACKS' "$cases/strap_share_35pct.def" > "$work/strap_share_no_tracks.def"
expect_fail strap_share_no_tracks '^strap_share FAIL \(not measured\)$' \
    python3 checks/strap_share.py "$work/strap_share_no_tracks.def"
expect_fail strap_share_grid '^strap_share 32\.6% \(M6 32\.6%, M7 32\.4%, limit 30%\) FAIL$' \
    python3 checks/strap_share.py "$cases/strap_share_grid.def"

"$python" "$cases/gds_stack_m8.py" "$work/gds_stack_m8.gds" || failures=$((failures + 1))
expect_fail gds_stack '^gds_stack 1 shapes above M7 in gds_stack_case FAIL$' \
    "$python" checks/gds_stack.py "$work/gds_stack_m8.gds"

expect_fail lef_stack '^lef_stack 1 shapes above M7, 1 pin shapes blocked FAIL$' \
    python3 checks/lef_stack.py "$cases/lef_stack_m8.lef"

# the signal wires of a DEF are measured beside its straps, and a DEF
# without them can't be measured
expect_pass strap_share_signals_control python3 checks/strap_share.py "$cases/strap_share_signals.def"
grep -q '^M6 *4 *2\.6% *3\.2% *17\.3%' "$work/strap_share_signals_control.log" \
    || { echo "MISS  strap_share_signals_control: M6 signal figures not 4 wires, 2.6%, 3.2%, 17.3%"; failures=$((failures + 1)); }
sed '/^NETS/,/^END NETS/d' "$cases/strap_share_signals.def" > "$work/strap_share_no_nets.def"
expect_fail strap_share_signals '^strap_share 14\.1% \(M6 14\.1%, M7 7\.1%, limit 30%\) FAIL \(signal wires not measured\)$' \
    python3 checks/strap_share.py "$work/strap_share_no_nets.def"

# l2_req_valid is over its share; with both rows of its rising table 100 ps
# lower the same model must pass
sed -e 's/"760,860"/"660,760"/' -e 's/"780,880"/"680,780"/' "$cases/model_budget_over.lib" > "$work/model_budget_within.lib"
expect_pass model_budget_control python3 checks/model_budget.py "$work/model_budget_within.lib"
expect_fail model_budget '^model_budget 1 models: 1 groups over their share, 0 groups missing, 0 arcs outside the budgets FAIL$' \
    python3 checks/model_budget.py "$cases/model_budget_over.lib"

expect_fail clock_tree '^clock_tree latency .* skew [0-9.]+ ps \(slow clk, limit 80\) FAIL$' \
    env WORK="$work/clock_tree" checks/clock_tree.sh "$cases/clock_tree_skew.def" "$cases/clock_tree_skew.sdc"

expect_fail xprop '^xprop netlist seed 1: .* [1-9][0-9]* unknown, .* FAIL$' \
    env WORK="$work/xprop" NETLIST_FILES="$cases/xprop_unreset_flop.v" checks/xprop.sh 1

# the same chains with SE restored must shift, so that the failure is the tied SE
sed 's/\.SE(1'"'"'b0)/.SE(scan_en)/' "$cases/scan_shift_se_tied.v" > "$work/scan_shift_se_restored.v"
expect_pass scan_shift_control env WORK="$work/scan_shift_control" python3 checks/scan_shift.py "$work/scan_shift_se_restored.v"
expect_fail scan_shift '^scan_shift 8 chains, 23 flip-flops, .* FAIL$' \
    env WORK="$work/scan_shift" python3 checks/scan_shift.py "$cases/scan_shift_se_tied.v"

# chain 6 ends on an AND gate with scan_en behind two inverters, as the stitch
# and repair build it, which must shift; behind one inverter the gate is shut
# while shifting and the chain can't be traced
gate_with() {
    sed -e 's/\.SE(1'"'"'b0)/.SE(scan_en)/' \
        -e "s/^  BUFx2_ASAP7_75t_L chain6_out .*/$1\n  AND2x2_ASAP7_75t_L chain6_gate (.A(chain6_q1), .B(gate_enable), .Y(scan_out[6]));/" \
        -e 's/^  wire gated_clk;/  wire gated_clk, enable_n, gate_enable;/' "$cases/scan_shift_se_tied.v"
}
gate_with '  INVx1_ASAP7_75t_L enable_inv0 (.A(scan_en), .Y(enable_n));\n  INVx1_ASAP7_75t_L enable_inv1 (.A(enable_n), .Y(gate_enable));' \
    > "$work/scan_shift_gate_even.v"
gate_with '  INVx1_ASAP7_75t_L enable_inv0 (.A(scan_en), .Y(gate_enable));' > "$work/scan_shift_gate_odd.v"
expect_pass scan_shift_gate_control env WORK="$work/scan_shift_gate_control" python3 checks/scan_shift.py "$work/scan_shift_gate_even.v"
expect_fail scan_shift_gate '^scan_shift FAIL \(chains not traced\)$' \
    env WORK="$work/scan_shift_gate" python3 checks/scan_shift.py "$work/scan_shift_gate_odd.v"

# a spare flip-flop with every input on its island's tie cell stays off the
# chains and is left out, while a functional flip-flop off the chains fails
spare_with() {
    sed -e 's/\.SE(1'"'"'b0)/.SE(scan_en)/' \
        -e "s/^endmodule/$1\nendmodule/" \
        -e 's/^  wire gated_clk;/  wire gated_clk, spare_0_low, spare_0_q, orphan_q;/' "$cases/scan_shift_se_tied.v"
}
spare_cells='  TIELOx1_ASAP7_75t_L spare_0_tie_lo (.L(spare_0_low));\n  SDFHx1_ASAP7_75t_L spare_0_flip_flop_0 (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low), .QN(spare_0_q));'
spare_with "$spare_cells" > "$work/scan_shift_spare.v"
spare_with "$spare_cells\n  SDFHx1_ASAP7_75t_L orphan_reg (.CLK(clk), .D(spare_0_q), .SE(scan_en), .SI(1'b0), .QN(orphan_q));" \
    > "$work/scan_shift_orphan.v"
expect_pass scan_shift_spare_control env WORK="$work/scan_shift_spare_control" python3 checks/scan_shift.py "$work/scan_shift_spare.v"
grep -q 'unused spare flip-flops left out 1$' "$work/scan_shift_spare_control.log" \
    || { echo "MISS  scan_shift_spare_control: the tied spare flip-flop is not left out"; failures=$((failures + 1)); }
expect_fail scan_shift_orphan '^scan_shift FAIL \(1 flip-flops not shifted\)$' \
    env WORK="$work/scan_shift_orphan" python3 checks/scan_shift.py "$work/scan_shift_orphan.v"

if [ $failures -ne 0 ]; then
    echo "check cases FAIL ($failures not as expected)"
    exit 1
fi
echo "check cases PASS"
