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

# Run a round of the ECO on the previous result, then judge the new wires
# Each round works in a folder of its own, where the ECO script finds its routed database and writes its result.
database=$build/5_2_route.odb
spef=$build/eco0/5_2_route.spef
mkdir -p "$build/eco0"
echo "eco: extracting the routed top"
extract "$database" "$spef" "$build/eco0/extract.log"
for round in $(seq 1 "$rounds"); do
    folder=$build/eco$round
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
    database=$folder/5_3_hold.odb
    spef=$folder/5_3_hold.spef
    echo "eco: extracting round $round's result"
    extract "$database" "$spef" "$folder/extract.log"
    if ECO_CHECK_DB=$database ECO_CHECK_SPEF=$spef ECO_CHECK_DRC=$folder/reports/5_3_hold_drc.rpt \
            "${openroad_run[@]}" flow/acb_top/eco_check.tcl \
            > "$folder/check.log" 2>&1; then
        grep '^eco_check:' "$folder/check.log"
        cp "$database" "$build/5_3_eco.odb"
        cp "$spef" "$build/5_3_eco.spef"
        echo "eco: clean after round $round"
        exit 0
    fi
    grep '^eco_check:' "$folder/check.log" || { echo "eco: the check of round $round stopped"; tail -5 "$folder/check.log"; }
done
echo "eco: not clean after $rounds rounds"
exit 1
