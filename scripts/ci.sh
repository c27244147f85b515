#!/usr/bin/env bash
# Landing checks
# Runs each make target given, goes on after a failure, and ends with a count. Targets joined by a comma
# (function,function-tmu32) run side by side, each with its output in a log of its own that is printed
# when the group ends.
set -u
passed=0
failed=0
failures=""
logs=build/ci/logs
mkdir -p "$logs"
for group in "$@"; do
    IFS=, read -r -a targets <<< "$group"
    start=$(date +%s)
    pids=()

    # Start the group
    for target in "${targets[@]}"; do
        echo "ci: make $target"
        make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
        pids+=($!)
    done

    # Wait for each and print its log
    for index in "${!targets[@]}"; do
        target=${targets[$index]}
        if wait "${pids[$index]}"; then
            status=passed
        else
            status=FAILED
        fi
        echo "ci: output of make $target"
        cat "$logs/$target.log"
        if [ "$status" = passed ]; then
            passed=$((passed + 1))
            echo "ci: $target passed, $(( $(date +%s) - start )) s into its group"
        else
            failed=$((failed + 1))
            failures="$failures $target"
            echo "ci: $target FAILED, $(( $(date +%s) - start )) s into its group"
        fi
    done
done
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
