#!/bin/bash
# usage: checks_sim.sh FILE_LIST TESTBENCH TOP SEED [rtl|netlist] [PLUSARG...]
set -o pipefail

file_list=$1
testbench=$2
top=$3
seed=$4
kind=${5:-rtl}
shift 5 2>/dev/null || shift $#

options=(--threads 1)
if [ "$kind" = netlist ]; then
    # the kit's models carry timing checks that a zero-delay run can't meet
    options+=(-nospecify)
fi

exec poppy sim -f "$file_list" "$testbench" --top "$top" --seed "$seed" "${options[@]}" "$@"
