#!/bin/bash
# usage: clock_tree.sh DEF SDC [SLOW_SPEF [FAST_SPEF]]
set -o pipefail

if [ $# -lt 2 ]; then
    echo "usage: clock_tree.sh DEF SDC [SLOW_SPEF [FAST_SPEF]]"
    echo "clock_tree FAIL (no design given)"
    exit 1
fi
export DEF_FILE=$1
export SDC_FILE=$2
slow_spef=${3:-}
fast_spef=${4:-$slow_spef}
export PLATFORM_DIR=${PLATFORM_DIR:-$(dirname "$0")/../build/platform/asap7}
max_latency_ps=350
max_skew_ps=80
STA_EXE=${STA_EXE:-openroad}
WORK=${WORK:-$(dirname "$0")/../build/checks/clock_tree}
mkdir -p "$WORK"

for file in "$DEF_FILE" "$SDC_FILE" ${slow_spef:+"$slow_spef"} ${fast_spef:+"$fast_spef"} "$PLATFORM_DIR/setRC.tcl"; do
    if [ ! -f "$file" ]; then
        echo "clock_tree: $file not found"
        echo "clock_tree FAIL (not measured)"
        exit 1
    fi
done

figures=()
for corner in slow fast; do
    log=$WORK/$corner.log
    spef=$slow_spef
    [ $corner = fast ] && spef=$fast_spef
    if ! CORNER=$corner SPEF_FILE=$spef $STA_EXE -exit -no_init -no_splash "$(dirname "$0")/clock_tree.tcl" > "$log" 2>&1; then
        grep -E '^(clock_tree:|Error)' "$log"
        echo "clock_tree FAIL (corner $corner not measured, see $log)"
        exit 1
    fi
    grep -E '^(corner|  earliest|parasitics)' "$log"
    figures+=("$(grep '^figure ' "$log")")
done

# worst latency and skew over corners and clocks
printf '%s\n' "${figures[@]}" | awk -v latency_limit="$max_latency_ps" -v skew_limit="$max_skew_ps" '
    $1 == "figure" {
        count++
        if ($4 > latency) { latency = $4; latency_at = $2 " " $3 }
        if ($5 > skew) { skew = $5; skew_at = $2 " " $3 }
    }
    END {
        if (count == 0) { print "clock_tree FAIL (no figures)"; exit 1 }
        verdict = (latency <= latency_limit && skew <= skew_limit) ? "PASS" : "FAIL"
        printf "clock_tree latency %.1f ps (%s, limit %d), skew %.1f ps (%s, limit %d) %s\n",
            latency, latency_at, latency_limit, skew, skew_at, skew_limit, verdict
        exit verdict != "PASS"
    }'
