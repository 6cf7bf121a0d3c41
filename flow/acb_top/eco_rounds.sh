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
judge() {
    local folder=$1
    if ECO_CHECK_DB=$folder/5_3_hold.odb ECO_CHECK_SPEF=$folder/5_3_hold.spef \
            ECO_CHECK_DRC=$folder/reports/5_3_hold_drc.rpt "${openroad_run[@]}" flow/acb_top/eco_check.tcl \
            > "$folder/check.log" 2>&1; then
        grep '^eco_check:' "$folder/check.log"
        cp "$folder/5_3_hold.odb" "$build/5_3_eco.odb"
        cp "$folder/5_3_hold.spef" "$build/5_3_eco.spef"
        return 0
    fi
    grep '^eco_check:' "$folder/check.log" || { echo "eco: the check in $folder stopped"; tail -5 "$folder/check.log"; }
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
# for a miss of less than 10 ps, and the open-net step routes the nets that the gate found open again.
finishable() {
    local log=$1
    grep -q '^eco_check: MISS' "$log" || return 1
    if grep '^eco_check: MISS' "$log" | grep -qvE 'MISS (setup|parasitics) '; then
        return 1
    fi
    awk '/^eco_check: MISS setup/ {if ($5 <= -10.0) bad = 1} END {exit bad}' "$log"
}

# Run a round of the ECO on the previous result, then judge the new wires
# Each round works in a folder of its own, where the ECO script finds its routed database and writes its result.
database=$build/5_2_route.odb
spef=$build/eco0/5_2_route.spef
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
    if [ -f "$folder/judged" ] && [ "$(cat "$folder/judged")" = "$stamp" ]; then
        echo "eco: round $round was judged on these inputs"
        grep '^eco_check:' "$folder/check.log"
        if grep -q '^eco_check: clean' "$folder/check.log"; then
            cp "$folder/5_3_hold.odb" "$build/5_3_eco.odb"
            cp "$folder/5_3_hold.spef" "$build/5_3_eco.spef"
            echo "eco: clean after round $round"
            exit 0
        fi
    elif judge "$folder"; then
        echo "$stamp" > "$folder/judged"
        echo "eco: clean after round $round"
        exit 0
    else
        echo "$stamp" > "$folder/judged"
    fi
    if finishable "$folder/check.log"; then
        echo "eco: round $round misses only what a finishing step mends"
        break
    fi
done

# Finish a result that misses only a small setup figure or open nets
# Every round routes the whole top again, and the new wires move setup by up to 13 ps (run top-9), so a further round
# of the same kind would miss again. Where only setup misses, by less than 10 ps, a threshold voltage step swaps cells
# on the failing paths (flow/acb_top/vt_eco.tcl), which keeps every wire. Where the gate finds open nets, the open-net
# step routes those nets alone again (flow/acb_top/eco_open.tcl); run top-9's full reroute left two, on M1. Each
# step's result is extracted and judged again, four steps at most.
verdict=$folder/check.log
for step in 1 2 3 4; do
    finishable "$verdict" || break
    if grep -q '^eco_check: MISS setup ' "$verdict"; then
        kind=vt
        script=flow/acb_top/vt_eco.tcl
    else
        kind=open
        script=flow/acb_top/eco_open.tcl
    fi
    previous=$(dirname "$verdict")
    folder=$build/eco_${step}_$kind
    rm -rf "$folder"
    mkdir -p "$folder/reports"
    cp "$database" "$folder/5_2_route.odb"
    cp "$spef" "$folder/5_2_route.spef"
    cp "$previous/reports/5_3_hold_drc.rpt" "$folder/reports/5_3_hold_drc.rpt"
    echo "eco: finishing step $step ($kind) on $(basename "$previous")'s result"
    TOP_BUILD=$folder ECO_OPEN_NETS=$verdict "${openroad_run[@]}" "$script" > "$folder/eco.log" 2>&1 || {
        echo "eco: finishing step $step failed, see $folder/eco.log"
        tail -5 "$folder/eco.log"
        exit 1
    }
    grep '^report:' "$folder/eco.log" || true
    echo "eco: extracting step $step's result"
    extract "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" "$folder/extract.log"
    database=$folder/5_3_hold.odb
    spef=$folder/5_3_hold.spef
    if judge "$folder"; then
        echo "eco: clean after finishing step $step"
        exit 0
    fi
    verdict=$folder/check.log
done
echo "eco: not clean after $rounds rounds and the finishing steps"
exit 1
