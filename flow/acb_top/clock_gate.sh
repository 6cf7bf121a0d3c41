#!/bin/bash
# Flat clock gate ahead of detailed routing
# Usage: clock_gate.sh PENDING ROUTE_REPORT STAGE INSERTION_PS SKEW_PS SS_LOG [STAGE INSERTION_PS SKEW_PS SS_LOG]...
# Each SS_LOG is a flat clock run at SS with its limits tightened to the stage's aim. The gate fails on a run that did not
# finish, on limits that were not tightened, on any missed insertion, sink or input item, and on global routing
# overflow. A missed skew aim passes only while PENDING lists flat_clock_skew, and is then printed as waived.
set -u

pending=$1
route_report=$2
shift 2
checks=0
misses=0
verdict() {
    checks=$((checks + 1))
    if [ "$2" = ok ]; then
        echo "clock_gate: ok   $1: $3"
    else
        misses=$((misses + 1))
        echo "clock_gate: MISS $1: $3"
    fi
}

# Require a global route without overflow
overflow=$(sed -n 's/^report: 5_1_global_route route incremental usage_pct [0-9.]* overflow \([0-9]*\)$/\1/p' \
    "$route_report" 2>/dev/null)
if [ -z "$overflow" ]; then
    verdict overflow miss "no overflow line of the incremental route in $route_report"
elif [ "$overflow" -ne 0 ]; then
    verdict overflow miss "$overflow GCells over capacity after the incremental route"
else
    verdict overflow ok "0 GCells over capacity after the incremental route"
fi

# Judge each stage's flat run
waivable=0
grep -q '^flat_clock_skew ' "$pending" 2>/dev/null && waivable=1
while [ $# -ge 4 ]; do
    stage=$1
    aims="insertion:$2 skew:$3"
    log=$4
    shift 4
    echo "clock_gate: reading $log"
    if ! grep -q '^flat_clock: [0-9]* checks, [0-9]* misses' "$log" 2>/dev/null; then
        verdict ${stage}_finished miss "no summary line in $log"
        continue
    fi
    verdict ${stage}_finished ok "$(grep '^flat_clock: [0-9]* checks' "$log" | sed 's/^flat_clock: //')"

    # The limits must be the aim's
    for aim in $aims; do
        item=${aim%:*}
        value=${aim#*:}
        if grep -q "^flat_clock: $item limit tightened to $value ps" "$log"; then
            verdict ${stage}_${item}_aim ok "limit tightened to $value ps"
        else
            verdict ${stage}_${item}_aim miss "the run was not made with the $item limit at $value ps"
        fi
    done

    # Insertion and skew against the aim
    for item in insertion skew; do
        line=$(grep -E "^flat_clock: (ok  |MISS) $item: " "$log")
        detail=${line#*: *: }
        if [ -z "$line" ]; then
            verdict ${stage}_$item miss "no $item verdict in $log"
        elif [[ $line == "flat_clock: ok "* ]]; then
            verdict ${stage}_$item ok "$detail"
        elif [ $item = skew ] && [ $waivable = 1 ]; then
            echo "clock_gate: waived ${stage}_$item: $detail (pending row flat_clock_skew)"
        else
            verdict ${stage}_$item miss "$detail"
        fi
    done

    # Every other item but timing must pass, and timing is left to the routed ECO
    while read -r line; do
        item=$(echo "$line" | sed 's/^flat_clock: MISS \([^:]*\):.*/\1/')
        case $item in
            insertion|skew) ;;
            setup_*|hold_*) echo "clock_gate: left to the routed ECO: ${line#flat_clock: MISS }" ;;
            *) verdict ${stage}_$item miss "${line#*: *: }" ;;
        esac
    done < <(grep '^flat_clock: MISS ' "$log")
done

if [ $# -ne 0 ]; then
    verdict arguments miss "left over: $*"
fi

echo "clock_gate: $checks checks, $misses misses, $([ $misses = 0 ] && echo PASS || echo FAIL)"
[ $misses = 0 ]
