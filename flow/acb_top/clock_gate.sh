#!/bin/bash
# Flat clock gate ahead of detailed routing
# Usage: clock_gate.sh PENDING ROUTE_REPORT STAGE INSERTION_PS SKEW_PS SS_LOG [STAGE INSERTION_PS SKEW_PS SS_LOG]...
# Each SS_LOG is a flat clock run at SS with its limits tightened to the stage's aim, and the FF run lies beside it
# (NAME_FF.log). The gate fails on a run that did not finish, on limits that were not tightened, on a level whose
# sinks are missing, on any missed insertion or input item, and on global routing overflow. A skew over the aim
# passes only while PENDING lists flat_clock_skew, and only up to that row's routed figure plus the 10 ps that the
# global route keeps for detailed routing.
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

# Read the pending skew's routed figure
waiver=$(sed -n 's/^flat_clock_skew  *run [^:]*: \([0-9.]*\) ps against 100 ps.*/\1/p' "$pending" 2>/dev/null)
if grep -q '^flat_clock_skew ' "$pending" 2>/dev/null && [ -z "$waiver" ]; then
    verdict pending miss "the flat_clock_skew row in $pending gives no routed figure"
fi
[ -n "$waiver" ] && echo "clock_gate: pending flat_clock_skew at $waiver ps, skew waived up to $waiver + 10 ps"

# Judge each stage's flat runs
while [ $# -ge 4 ]; do
    stage=$1
    aims="insertion:$2 skew:$3"
    log=$4
    fast=${log%_SS.log}_FF.log
    shift 4
    echo "clock_gate: reading $log and $fast"
    finished=1
    for corner in SS FF; do
        run=$log
        [ $corner = FF ] && run=$fast
        if grep -q '^flat_clock: [0-9]* checks, [0-9]* misses' "$run" 2>/dev/null; then
            verdict ${stage}_${corner}_finished ok "$(grep '^flat_clock: [0-9]* checks' "$run" | sed 's/^flat_clock: //')"
        else
            verdict ${stage}_${corner}_finished miss "no summary line in $run"
            finished=0
        fi
    done
    [ $finished = 1 ] || continue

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

    # Every level's sinks must be timed
    levels=$(grep -c '^flat_clock: figure SS u_link[0-7] flop sinks [1-9]' "$log")
    srams=$(sed -n 's/^flat_clock: figure SS acb_top sram sinks \([0-9]*\) .*/\1/p' "$log")
    if [ "$levels" = 8 ] && [ "$srams" = 8 ] && grep -q '^flat_clock: figure SS acb_top flop sinks [1-9]' "$log"; then
        verdict ${stage}_levels ok "flops of the top and of 8 partitions, and 8 SRAMs"
    else
        verdict ${stage}_levels miss "flops of $levels partitions and ${srams:-no} SRAMs timed, against 8 and 8"
    fi

    # Insertion and skew against the aim
    for item in insertion skew; do
        line=$(grep -E "^flat_clock: (ok  |MISS) $item: " "$log")
        detail=${line#*: *: }
        figure=$(echo "$detail" | sed -n 's/^[^0-9]*\([0-9.]*\) ps.*/\1/p')
        if [ -z "$line" ] || [ -z "$figure" ]; then
            verdict ${stage}_$item miss "no $item verdict with a figure in $log"
        elif [[ $line == "flat_clock: ok "* ]]; then
            verdict ${stage}_$item ok "$detail"
        elif [ $item = skew ] && [ -n "$waiver" ] && awk "BEGIN { exit !($figure <= $waiver + 10) }"; then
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
    done < <(grep -h '^flat_clock: MISS ' "$log" "$fast")
done

if [ $# -ne 0 ]; then
    verdict arguments miss "left over: $*"
fi

echo "clock_gate: $checks checks, $misses misses, $([ $misses = 0 ] && echo PASS || echo FAIL)"
[ $misses = 0 ]
