#!/bin/bash
# Run a check on a bad input and require its misses
# Usage: expect_fail.sh LOG "MISS NAME..." COMMAND...
set -u

log=$1
misses=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the check, which must fail
"$@" > "$log" 2>&1
status=$?
grep -E "MISS|misses" "$log"

# Require a failing exit and each named miss
passed=0
failed=0
if [ "$status" -ne 0 ]; then
    passed=$((passed + 1))
else
    echo "expect_fail: the check passed on a bad input"
    failed=$((failed + 1))
fi
for miss in $misses; do
    if grep -q "MISS $miss:" "$log"; then
        passed=$((passed + 1))
    else
        echo "expect_fail: no MISS $miss in $log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
