#!/bin/bash
# Sequential cells without the condition on the ICG clock arc
# Usage: icg_liberty.sh KIT_LIBERTY COPY
set -eu -o pipefail

kit=$1
copy=$2
mkdir -p "$(dirname "$copy")"

# Blank the when line of each combinational timing group, leaving the power groups' conditions
awk -v condition='when : "(ENA) + (!ENA * SE)";' '
    { text = $0; sub(/^ */, "", text) }
    text == condition && previous ~ /timing_type : combinational/ { sub(/[^ ].*$/, ""); count++ }
    { print; previous = $0 }
    END { print count + 0 > "/dev/stderr" }' "$kit" > "$copy.new" 2> "$copy.count"
count=$(cat "$copy.count")
rm -f "$copy.count"

# Refuse a library without any such arc, whose copy would change nothing
if [ "$count" -eq 0 ]; then
    rm -f "$copy.new"
    echo "icg_liberty: no ICG clock arc with that condition in $kit"
    exit 1
fi
mv "$copy.new" "$copy"
echo "icg_liberty: $(basename "$copy") without the condition on $count ICG clock arcs"
