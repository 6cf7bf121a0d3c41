#!/bin/sh
# Input stamp of a flow stage
# Usage: stamp.sh STAMP FILE...
# The stamp holds a hash of every input's content and is rewritten only when one changes, so make redoes a stage
# for new content and not for a new date.
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Hash the inputs, failing on a missing one
sha256sum "$@" > "$stamp.new"

# Keep the old stamp and its date when nothing changed
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp") has new inputs"
fi
