#!/bin/bash
# Hand-off reports
# Usage: reports.sh FOLDER LINK_DB TOP_DB LINK_SIGNOFF TOP_SIGNOFF GRAY_REPORT FLAT_CLOCK_REPORT
set -u

folder=$1
link_db=$2
top_db=$3
link_signoff=$4
top_signoff=$5
gray=$6
flat_clock=$7
mkdir -p "$folder"
checks=0
misses=0

verdict() {
    checks=$((checks + 1))
    if [ "$2" -eq 0 ]; then
        echo "reports: ok   $1: $3"
    else
        misses=$((misses + 1))
        echo "reports: MISS $1: $3"
    fi
}

# Copy a report, keeping the date of an unchanged copy so that nothing after it is redone
take() {
    local name=$1 source=$2
    if [ ! -s "$source" ]; then
        verdict "$name" 1 "$source does not exist or is empty"
        return 1
    fi
    cmp -s "$source" "$folder/$name" || cp "$source" "$folder/$name"
}

# Take each level's sign-off summary, which must name the database as it stands
for level in acb_link acb_top; do
    if [ "$level" = acb_link ]; then
        db=$link_db
        summary=$link_signoff/report.json
    else
        db=$top_db
        summary=$top_signoff/report.json
    fi
    take ${level}_signoff.json "$summary" || continue
    hash=$(sha256sum "$db" | cut -d' ' -f1)
    if grep -qF "\"$db\": \"$hash\"" "$summary"; then
        verdict ${level}_signoff.json 0 "$summary, run on $db as it stands"
    else
        verdict ${level}_signoff.json 1 "$summary was not run on $db as it stands (sha256 ${hash:0:12})"
    fi
done

# Take the Gray pointer and flat clock reports, each complete and newer than the databases it read
if take gray_pointers.txt "$gray"; then
    if ! grep -qE '^gray_pointers: [0-9]+ checks, [0-9]+ misses' "$gray"; then
        verdict gray_pointers.txt 1 "$gray has no summary line"
    elif [ ! "$gray" -nt "$link_db" ]; then
        verdict gray_pointers.txt 1 "$gray is older than $link_db (make link-gray)"
    else
        verdict gray_pointers.txt 0 "$gray, $(grep -E '^gray_pointers: [0-9]+ checks' "$gray")"
    fi
fi
if take flat_clock.log "$flat_clock"; then
    if ! grep -qE '^flat_clock: [0-9]+ checks, [0-9]+ misses' "$flat_clock"; then
        verdict flat_clock.log 1 "$flat_clock has no summary line"
    elif [ ! "$flat_clock" -nt "$link_db" ] || [ ! "$flat_clock" -nt "$top_db" ]; then
        verdict flat_clock.log 1 "$flat_clock is older than $link_db or $top_db (make check-flat-clock)"
    else
        verdict flat_clock.log 0 "$flat_clock, $(grep -E '^flat_clock: [0-9]+ checks' "$flat_clock")"
    fi
fi

echo "reports: $checks checks, $misses misses"
[ "$misses" -eq 0 ]
