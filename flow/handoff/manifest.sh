#!/bin/bash
# Hand-off manifest
# Usage: manifest.sh FOLDER LINK_RUN TOP_RUN LINK_DB TOP_DB
set -eu

folder=$1
link_run=$2
top_run=$3
link_db=$4
top_db=$5
manifest=$folder/manifest.txt

# Name the runs and the commit
# Files that differ from the commit or are not in it are listed, because they may be part of what made the hand-off.
commit=$(git rev-parse HEAD)
uncommitted=$(git status --porcelain | cut -c4- | tr '\n' ' ')
{
    echo "# Piopio-ACB hand-off"
    echo "run acb_link $link_run"
    echo "run acb_top $top_run"
    echo "commit $commit"
    echo "uncommitted ${uncommitted:-none}"
    echo "database acb_link $(sha256sum "$link_db" | cut -d' ' -f1) $link_db"
    echo "database acb_top $(sha256sum "$top_db" | cut -d' ' -f1) $top_db"
    echo "made $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo
    echo "# bytes sha256 file"
} > "$manifest.new"

# List every file with its size and hash
(cd "$folder" && find . -type f ! -name 'manifest.txt*' ! -path './work/*' | \
    sed 's|^\./||' | sort | while read -r file; do
        printf '%d %s %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
    done) >> "$manifest.new"
mv "$manifest.new" "$manifest"
echo "manifest: $(grep -vc '^#\|^[a-z]\|^$' "$manifest") files in $manifest"
