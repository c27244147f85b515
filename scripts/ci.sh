#!/usr/bin/env bash
# Landing checks
# Runs each make target given, goes on after a failure, and ends with a count.
set -u
passed=0
failed=0
failures=""
for target in "$@"; do
    echo "ci: make $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "ci: $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $target"
        echo "ci: $target FAILED after $(( $(date +%s) - start )) s"
    fi
done
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
