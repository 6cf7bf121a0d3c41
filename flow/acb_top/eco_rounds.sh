#!/usr/bin/env bash
# Top routed ECO rounds
set -euo pipefail

build=$TOP_BUILD
rounds=${ECO_ROUNDS:-3}
openroad_run=(taskset -c "$TOP_CORES" openroad -no_init -no_splash -threads "$TOP_THREADS" -exit)

# Extract a routed database into its SPEF
extract() {
    EXTRACT_DB=$1 EXTRACT_SPEF=$2 "${openroad_run[@]}" flow/acb_top/extract.tcl > "$3" 2>&1
}

# Judge a round's result, and keep it as the stage's result when clean
# The gate times both corners in one session; hold is judged again with the fast corner alone, as sign-off does.
judge() {
    local folder=$1 status=0
    ECO_CHECK_DB=$folder/5_3_hold.odb ECO_CHECK_SPEF=$folder/5_3_hold.spef \
        ECO_CHECK_DRC=$folder/reports/5_3_hold_drc.rpt "${openroad_run[@]}" flow/acb_top/eco_check.tcl \
        > "$folder/check_both.log" 2>&1 || status=1
    ECO_CHECK_DB=$folder/5_3_hold.odb ECO_CHECK_SPEF=$folder/5_3_hold.spef \
        "${openroad_run[@]}" flow/acb_top/eco_hold.tcl > "$folder/check_hold.log" 2>&1 || status=1
    grep '^eco_check:' "$folder/check_both.log" | grep -vE '^eco_check: (clean|[0-9]+ misses)$' > "$folder/check.log" || true
    grep '^eco_check:' "$folder/check_hold.log" >> "$folder/check.log" || true
    if ! grep -qE '^eco_check: (clean|[0-9]+ misses)$' "$folder/check_both.log"; then
        echo "eco: the check in $folder stopped"
        tail -5 "$folder/check_both.log"
        echo "eco_check: stopped" >> "$folder/check.log"
        status=1
    fi
    if ! grep -qE '^eco_check: (pass|MISS) hold_alone' "$folder/check_hold.log"; then
        echo "eco: the FF hold check in $folder stopped"
        tail -5 "$folder/check_hold.log"
        echo "eco_check: stopped" >> "$folder/check.log"
        status=1
    fi
    grep '^eco_check:' "$folder/check.log" | grep -v 'hold_endpoint' || true
    if [ "$status" = 0 ]; then
        echo "eco_check: clean" >> "$folder/check.log"
        echo "eco_check: clean"
        cp "$folder/5_3_hold.odb" "$build/5_3_eco.odb"
        cp "$folder/5_3_hold.spef" "$build/5_3_eco.spef"
        return 0
    fi
    return 1
}

# Hash a round's inputs
# A round whose inputs and scripts are unchanged keeps its result, so a new last step does not route the top again.
# The SPEF's date line is left out, since the routed top is extracted again at every start of the stage.
round_stamp() {
    {
        sha256sum "$1" "$3" flow/acb_top/extract.tcl flow/acb_top/eco_check.tcl flow/acb_top/setup.tcl \
            flow/acb_top/clocks.tcl flow/acb_top/acb_top_flow.sdc constraints/acb_top.sdc | awk '{print $1}'
        grep -v '^\*DATE' "$2" | sha256sum | awk '{print $1}'
    } | sha256sum | awk '{print $1}'
}

# Tell whether a verdict misses only what a finishing step mends
# A finishing step keeps every wire but a few: the threshold voltage step swaps cells on the failing setup paths,
# for a miss of less than 40 ps, the hold step puts a delay cell in front of each endpoint that misses at FF alone by
# less than 10 ps, the slew step sizes up the drivers of at most 10 pins over their slew limit, the clock slew step
# sizes up the clock buffers of at most 10 register clock pins over the gate's edge limit, and the open-net step
# routes the nets that the gate found open again.
finishable() {
    local log=$1
    grep -q '^eco_check: MISS' "$log" || return 1
    if grep -q '^eco_check: stopped' "$log"; then
        return 1
    fi
    if grep '^eco_check: MISS' "$log" | grep -qvE 'MISS (setup|parasitics|hold_alone|slew|clock_slew) '; then
        return 1
    fi
    awk '/^eco_check: MISS setup / {if ($5 <= -40.0) bad = 1}
         /^eco_check: MISS hold_alone / {if ($5 <= -10.0) bad = 1}
         /^eco_check: MISS (slew|clock_slew) / {if ($4 > 10) bad = 1} END {exit bad}' "$log"
}

# Run a round of the ECO on the previous result, then judge the new wires
# Each round works in a folder of its own, where the ECO script finds its routed database and writes its result.
database=$build/5_2_route.odb
spef=$build/eco0/5_2_route.spef
clean=""
mkdir -p "$build/eco0"
echo "eco: extracting the routed top"
extract "$database" "$spef" "$build/eco0/extract.log"
for round in $(seq 1 "$rounds"); do
    folder=$build/eco$round
    stamp=$(round_stamp "$database" "$spef" flow/acb_top/hold_eco.tcl)
    if [ -f "$folder/round.stamp" ] && [ "$(cat "$folder/round.stamp")" = "$stamp" ] && \
            [ -f "$folder/5_3_hold.odb" ] && [ -f "$folder/5_3_hold.spef" ]; then
        echo "eco: round $round has unchanged inputs, its result is kept"
    else
        rm -rf "$folder"
        mkdir -p "$folder/reports"
        cp "$database" "$folder/5_2_route.odb"
        cp "$spef" "$folder/5_2_route.spef"
        echo "eco: round $round"
        TOP_BUILD=$folder "${openroad_run[@]}" flow/acb_top/hold_eco.tcl > "$folder/eco.log" 2>&1 || {
            echo "eco: round $round failed, see $folder/eco.log"
            tail -5 "$folder/eco.log"
            exit 1
        }
        grep '^report:' "$folder/eco.log" | tail -20 || true
        echo "eco: extracting round $round's result"
        extract "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" "$folder/extract.log"
        echo "$stamp" > "$folder/round.stamp"
    fi
    database=$folder/5_3_hold.odb
    spef=$folder/5_3_hold.spef
    judged_key="$stamp $(sha256sum flow/acb_top/eco_hold.tcl flow/acb_top/eco_rounds.sh | awk '{print $1}' | tr '\n' ' ')"
    if [ -f "$folder/judged" ] && [ "$(cat "$folder/judged")" = "$judged_key" ]; then
        echo "eco: round $round was judged on these inputs"
        grep '^eco_check:' "$folder/check.log"
        if grep -q '^eco_check: clean' "$folder/check.log"; then
            cp "$folder/5_3_hold.odb" "$build/5_3_eco.odb"
            cp "$folder/5_3_hold.spef" "$build/5_3_eco.spef"
            echo "eco: clean after round $round"
            clean=$folder
            break
        fi
    elif judge "$folder"; then
        echo "$judged_key" > "$folder/judged"
        echo "eco: clean after round $round"
        clean=$folder
        break
    else
        echo "$judged_key" > "$folder/judged"
    fi
    if finishable "$folder/check.log"; then
        echo "eco: round $round misses only what a finishing step mends"
        break
    fi
done

# Finish a result that misses only a small setup figure or open nets
# Every round routes the whole top again, and the new wires move setup by up to 13 ps (run top-9), so a further round
# of the same kind would miss again. In run top-14 each of three rounds repaired setup on the old wires and lost
# 27 to 34 ps to its new route, while swaps alone closed 31 ps on the same paths in a trial. Where only setup misses,
# by less than 40 ps, a threshold voltage step swaps cells
# on the failing paths (flow/acb_top/vt_eco.tcl), which keeps every wire. Where the gate finds open nets, the open-net
# step routes those nets alone again (flow/acb_top/eco_open.tcl); run top-9's full reroute left two, on M1. Each
# step's result is extracted and judged again, four steps at most. The arguments are the verdict, the database and
# SPEF that it judged, and the prefix of the steps' folders; a clean result is named in $clean.
# The clock slew step goes first, since a larger clock buffer moves its registers' clock and so their setup and hold.
# A step whose inputs, verdict and scripts are unchanged keeps its result, as a round does.
finish() {
    local verdict=$1 database=$2 spef=$3 prefix=$4
    local step kind script previous folder stamp judged_key
    for step in 1 2 3 4; do
        finishable "$verdict" || return 1
        if grep -q '^eco_check: MISS clock_slew ' "$verdict"; then
            kind=clock
            script=flow/acb_top/clock_slew_fix.tcl
        elif grep -q '^eco_check: MISS slew ' "$verdict"; then
            kind=slew
            script=flow/acb_top/slew_fix.tcl
        elif grep -q '^eco_check: MISS hold_alone ' "$verdict"; then
            kind=hold
            script=flow/acb_top/hold_fix.tcl
        elif grep -q '^eco_check: MISS setup ' "$verdict"; then
            kind=vt
            script=flow/acb_top/vt_eco.tcl
        else
            kind=open
            script=flow/acb_top/eco_open.tcl
        fi
        previous=$(dirname "$verdict")
        folder=$build/${prefix}_${step}_$kind
        stamp=$(round_stamp "$database" "$spef" "$script")
        stamp=$(echo "$stamp $(sha256sum "$verdict" flow/acb_top/eco_open.tcl | awk '{print $1}' | tr '\n' ' ')" |
            sha256sum | awk '{print $1}')
        if [ -f "$folder/round.stamp" ] && [ "$(cat "$folder/round.stamp")" = "$stamp" ] && \
                [ -f "$folder/5_3_hold.odb" ] && [ -f "$folder/5_3_hold.spef" ]; then
            echo "eco: finishing step $step ($kind) has unchanged inputs, its result is kept"
            grep -E '^(hold fix|slew fix|clock slew fix|report):' "$folder/eco.log" "$folder/route.log" \
                2>/dev/null | sed 's/^[^:]*log://' || true
        else
            rm -rf "$folder"
            mkdir -p "$folder/reports"
            cp "$database" "$folder/5_2_route.odb"
            cp "$spef" "$folder/5_2_route.spef"
            cp "$previous/reports/5_3_hold_drc.rpt" "$folder/reports/5_3_hold_drc.rpt"
            echo "eco: finishing step $step ($kind) on $(basename "$previous")'s result"
            TOP_BUILD=$folder ECO_OPEN_NETS=$verdict ECO_HOLD_LIST=$verdict "${openroad_run[@]}" "$script" \
                    > "$folder/eco.log" 2>&1 || {
                echo "eco: finishing step $step failed, see $folder/eco.log"
                tail -5 "$folder/eco.log"
                exit 1
            }
            if [ "$kind" = hold ] || [ "$kind" = slew ] || [ "$kind" = clock ]; then
                grep -E '^(hold fix|slew fix|clock slew fix|report):' "$folder/eco.log" || true
                TOP_BUILD=$folder ECO_OPEN_NETS=$folder/${kind}_nets.txt "${openroad_run[@]}" \
                    flow/acb_top/eco_open.tcl > "$folder/route.log" 2>&1 || {
                    echo "eco: the route of finishing step $step failed, see $folder/route.log"
                    tail -5 "$folder/route.log"
                    exit 1
                }
                grep '^report:' "$folder/route.log" || true
            fi
            grep '^report:' "$folder/eco.log" || true
            echo "eco: extracting step $step's result"
            extract "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" "$folder/extract.log"
            echo "$stamp" > "$folder/round.stamp"
        fi
        database=$folder/5_3_hold.odb
        spef=$folder/5_3_hold.spef
        judged_key="$stamp $(sha256sum flow/acb_top/eco_hold.tcl flow/acb_top/eco_rounds.sh | awk '{print $1}' | tr '\n' ' ')"
        if [ -f "$folder/judged" ] && [ "$(cat "$folder/judged")" = "$judged_key" ]; then
            echo "eco: finishing step $step was judged on these inputs"
            grep '^eco_check:' "$folder/check.log" | grep -v 'hold_endpoint' || true
            if grep -q '^eco_check: clean' "$folder/check.log"; then
                cp "$folder/5_3_hold.odb" "$build/5_3_eco.odb"
                cp "$folder/5_3_hold.spef" "$build/5_3_eco.spef"
                echo "eco: clean after finishing step $step"
                clean=$folder
                return 0
            fi
        elif judge "$folder"; then
            echo "$judged_key" > "$folder/judged"
            echo "eco: clean after finishing step $step"
            clean=$folder
            return 0
        else
            echo "$judged_key" > "$folder/judged"
        fi
        verdict=$folder/check.log
    done
    return 1
}
if [ -z "$clean" ]; then
    finish "$folder/check.log" "$database" "$spef" eco || {
        echo "eco: not clean after $rounds rounds and the finishing steps"
        exit 1
    }
fi

# Trim the clock on the clean result
# flow/acb_top/clock_trim.tcl gives every clock cell its LVT twin and brings each early partition pin into its window,
# then routes the top again where a pin changed. Its result is extracted and judged like a round's. A small setup miss
# or open nets go to the finishing steps; any other miss gets one more round of the ECO, then the finishing steps.
folder=$build/eco_trim
stamp=$(round_stamp "$clean/5_3_hold.odb" "$clean/5_3_hold.spef" flow/acb_top/clock_trim.tcl)
if [ -f "$folder/round.stamp" ] && [ "$(cat "$folder/round.stamp")" = "$stamp" ] && \
        [ -f "$folder/5_3_hold.odb" ] && [ -f "$folder/5_3_hold.spef" ]; then
    echo "eco: the clock trim has unchanged inputs, its result is kept"
    grep -E '^(report|trim):' "$folder/eco.log" | grep -v '^trim: routing' || true
else
    rm -rf "$folder"
    mkdir -p "$folder/reports"
    cp "$clean/5_3_hold.odb" "$folder/5_2_route.odb"
    cp "$clean/5_3_hold.spef" "$folder/5_2_route.spef"
    cp "$clean/reports/5_3_hold_drc.rpt" "$folder/reports/5_3_hold_drc.rpt"
    echo "eco: clock trim on $(basename "$clean")'s result"
    TOP_BUILD=$folder "${openroad_run[@]}" flow/acb_top/clock_trim.tcl > "$folder/eco.log" 2>&1 || {
        echo "eco: the clock trim failed, see $folder/eco.log"
        tail -5 "$folder/eco.log"
        exit 1
    }
    grep -E '^(report|trim):' "$folder/eco.log" | grep -v '^trim: routing' || true
    echo "eco: extracting the trim's result"
    extract "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" "$folder/extract.log"
    echo "$stamp" > "$folder/round.stamp"
fi
if judge "$folder"; then
    echo "eco: clean after the clock trim"
    exit 0
fi
# The trim's verdict and the verdict of the round after it are judged again at each start of the stage, about five
# minutes each; a finishing step keeps its verdict while its inputs are unchanged.
if finish "$folder/check.log" "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" eco_trim; then
    exit 0
fi
database=$folder/5_3_hold.odb
spef=$folder/5_3_hold.spef
folder=$build/eco_trim_round
stamp=$(round_stamp "$database" "$spef" flow/acb_top/hold_eco.tcl)
if [ -f "$folder/round.stamp" ] && [ "$(cat "$folder/round.stamp")" = "$stamp" ] && \
        [ -f "$folder/5_3_hold.odb" ] && [ -f "$folder/5_3_hold.spef" ]; then
    echo "eco: the round after the clock trim has unchanged inputs, its result is kept"
    grep '^report:' "$folder/eco.log" | tail -20 || true
else
    rm -rf "$folder"
    mkdir -p "$folder/reports"
    cp "$database" "$folder/5_2_route.odb"
    cp "$spef" "$folder/5_2_route.spef"
    echo "eco: a round after the clock trim"
    TOP_BUILD=$folder "${openroad_run[@]}" flow/acb_top/hold_eco.tcl > "$folder/eco.log" 2>&1 || {
        echo "eco: the round after the clock trim failed, see $folder/eco.log"
        tail -5 "$folder/eco.log"
        exit 1
    }
    grep '^report:' "$folder/eco.log" | tail -20 || true
    extract "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" "$folder/extract.log"
    echo "$stamp" > "$folder/round.stamp"
fi
if judge "$folder"; then
    echo "eco: clean after the round after the clock trim"
    exit 0
fi
if finish "$folder/check.log" "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" eco_trim_round; then
    exit 0
fi
echo "eco: not clean after the clock trim, its round and the finishing steps"
exit 1
