#!/bin/bash
# Trial: the top's tree built on the leaf nets' routed wire figure
# Usage: leaf_rc.sh FROM_BUILD TRIAL_BUILD
# Copies the placed top from FROM_BUILD, runs the tree stage and its repair with the clock wires estimated at
# TRIAL_CLOCK_RC (ohm and fF a micron in the kit's units, by default the leaf nets' routed 32.8 ohm and 0.172 fF of run
# top-12) in place of double-width M6, and then times the registers on the tree stage's estimate and on a global
# route (flow/acb_top/trials/gr_clock_shift.tcl). Only TRIAL_BUILD is written.
set -euo pipefail

from=$1
trial=$2
rc=${TRIAL_CLOCK_RC:-0.0328 0.172}
threads=${TOP_THREADS:-10}
cores=${TOP_CORES:-5-14}
read -r resistance capacitance <<< "$rc"
views=$from/../acb_link/views
export TOP_LINK_LEF=${TOP_LINK_LEF:-$views/acb_link.lef}
export TOP_LINK_LIB_SLOW=${TOP_LINK_LIB_SLOW:-$views/acb_link_ss.lib}
export TOP_LINK_LIB_FAST=${TOP_LINK_LIB_FAST:-$views/acb_link_ff.lib}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Copy the placed top
mkdir -p "$trial/scripts" "$trial/logs" "$trial/reports"
cp "$from/3_4_detail_place.odb" "$trial/"
echo "leaf_rc: placed top from $from, clock wires at $resistance and $capacitance"

# Run the tree stage and its repair on the other wire figure
for stage in cts cts_repair; do
    sed "s/^set_wire_rc -clock -resistance 0.0075 -capacitance 0.185$/set_wire_rc -clock -resistance $resistance -capacitance $capacitance/" \
        flow/acb_top/$stage.tcl > "$trial/scripts/$stage.tcl"
    if cmp -s flow/acb_top/$stage.tcl "$trial/scripts/$stage.tcl"; then
        echo "leaf_rc: no clock wire figure to replace in flow/acb_top/$stage.tcl"
        exit 1
    fi
    echo "leaf_rc: stage $stage"
    TOP_BUILD=$trial taskset -c "$cores" openroad -no_init -no_splash -threads "$threads" -exit \
        "$trial/scripts/$stage.tcl" > "$trial/logs/$stage.log" 2>&1
    grep -E '^top: (registers|tap [a-z0-9]+ input)' "$trial/logs/$stage.log" || true
done

# Time the registers on the estimate and on the global routes
echo "leaf_rc: arrivals on the global routes"
TOP_BUILD=$trial taskset -c "$cores" openroad -no_init -no_splash -threads "$threads" -exit \
    flow/acb_top/trials/gr_clock_shift.tcl > "$trial/logs/gr_clock_shift.log" 2>&1
grep '^trial:' "$trial/logs/gr_clock_shift.log"
