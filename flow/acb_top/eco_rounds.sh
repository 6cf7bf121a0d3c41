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
        continue
    fi
    if judge "$folder"; then
        echo "$stamp" > "$folder/judged"
        echo "eco: clean after round $round"
        exit 0
    fi
    echo "$stamp" > "$folder/judged"
done

# Close a small setup miss by threshold voltage alone
# Every round routes the whole top again, and the new wires move setup by up to 13 ps (run top-9), so a last round
# of the same kind would miss again. Where only setup misses, and by less than 10 ps, a last step swaps threshold
# voltages on the failing paths, which keeps every wire, and the result is judged on a new extraction.
last=$build/eco$rounds
if grep -q '^eco_check: MISS' "$last/check.log" && ! grep '^eco_check: MISS' "$last/check.log" | grep -qv ' setup ' &&
        awk '/^eco_check: MISS setup/ {exit !($5 > -10.0)}' "$last/check.log"; then
    folder=$build/eco_vt
    rm -rf "$folder"
    mkdir -p "$folder/reports"
    cp "$database" "$folder/5_2_route.odb"
    cp "$spef" "$folder/5_2_route.spef"
    cp "$last/reports/5_3_hold_drc.rpt" "$folder/reports/5_3_hold_drc.rpt"
    echo "eco: threshold voltage step on round $rounds's result"
    TOP_BUILD=$folder "${openroad_run[@]}" flow/acb_top/vt_eco.tcl > "$folder/eco.log" 2>&1 || {
        echo "eco: the threshold voltage step failed, see $folder/eco.log"
        tail -5 "$folder/eco.log"
        exit 1
    }
    grep '^report:' "$folder/eco.log" || true
    echo "eco: extracting the threshold voltage step's result"
    extract "$folder/5_3_hold.odb" "$folder/5_3_hold.spef" "$folder/extract.log"
    if judge "$folder"; then
        echo "eco: clean after the threshold voltage step"
        exit 0
    fi
fi
echo "eco: not clean after $rounds rounds"
exit 1
