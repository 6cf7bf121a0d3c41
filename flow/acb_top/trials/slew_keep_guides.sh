#!/usr/bin/env bash
# Trial: the routed ECO's slew step with the resized drivers' nets on their old guides
# Copies a routed ECO result into a folder of its own, runs the slew step without its incremental global route, so
# that the nets of the resized drivers keep the guides that the result was routed on, and routes them with the
# open-net step. Arguments: the result's folder and the trial's folder. It writes only into the trial's folder.
set -euo pipefail

source_folder=$1
trial=$2
openroad_run=(taskset -c "$TOP_CORES" openroad -no_init -no_splash -threads "$TOP_THREADS" -exit)

# Copy the result as the step's input
rm -rf "$trial"
mkdir -p "$trial/reports"
cp "$source_folder/5_3_hold.odb" "$trial/5_2_route.odb"
cp "$source_folder/5_3_hold.spef" "$trial/5_2_route.spef"

# Write the step without its global route
grep -v -e '^global_route -start_incremental$' -e '^global_route -end_incremental$' flow/acb_top/slew_fix.tcl \
    > "$trial/slew_fix.tcl"
if [ "$(diff flow/acb_top/slew_fix.tcl "$trial/slew_fix.tcl" | grep -c '^<')" != 2 ]; then
    echo "trial: the slew step's two global route lines were not found"
    exit 1
fi

# Size, then route the listed nets
echo "trial: slew step on $source_folder without its global route"
TOP_BUILD=$trial "${openroad_run[@]}" "$trial/slew_fix.tcl" > "$trial/eco.log" 2>&1
grep -E '^(slew fix|report):' "$trial/eco.log"
echo "trial: routing the step's nets on their old guides"
TOP_BUILD=$trial ECO_OPEN_NETS=$trial/slew_nets.txt "${openroad_run[@]}" flow/acb_top/eco_open.tcl \
    > "$trial/route.log" 2>&1
grep -E '^(eco open|report):' "$trial/route.log"
