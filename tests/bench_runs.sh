#!/bin/bash
# Testbench runs on one folder of vectors

folder=$1
period=$2
logs=$3
shift 3
runs=("$@")
parallel=${JOBS:-4}

if [ ${#runs[@]} -eq 0 ]; then
    echo "bench runs: no run named"
    exit 1
fi
if [ -z "$SIMULATE" ] || [ -z "$TIME_LIMIT" ]; then
    echo "bench runs: SIMULATE and TIME_LIMIT must be set"
    exit 1
fi
rm -rf "$logs"
mkdir -p "$logs"

# Run one test and write its verdict
# The testbench opens tests/cases/NAME.hex from its working folder, so each
# run starts in the folder of the vectors.
run_test() {
    local name=$1 log=$logs/$1.log verdict start status tenths line errors
    start=$(date +%s%N)
    (cd "$folder" && timeout "$TIME_LIMIT" $SIMULATE +test="$name" +period_ns="$period") > "$log" 2>&1
    status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    if [ $status -eq 124 ]; then
        verdict="FAIL, out of time after $TIME_LIMIT s"
    elif grep -qx "BENCH FAIL" "$log"; then
        verdict="FAIL, BENCH FAIL"
    elif ! grep -qx "BENCH PASS" "$log"; then
        verdict="FAIL, neither BENCH PASS nor BENCH FAIL (exit $status)"
    elif [ $status -ne 0 ]; then
        verdict="FAIL, BENCH PASS but exit $status"
    else
        verdict="PASS"
    fi
    echo "$verdict" > "$logs/$name.verdict"
    line=$(printf '  %-16s %4d.%d s  %s' "$name" $((tenths / 10)) $((tenths % 10)) "$verdict")

    # show the first errors of a failed run, or the end of its log
    if [ "$verdict" != PASS ]; then
        errors=$(grep -m 4 '^ERROR' "$log")
        [ -n "$errors" ] || errors=$(tail -3 "$log")
        [ -n "$errors" ] && line+=$'\n'$(sed 's/^/      /' <<< "$errors")
    fi
    echo "$line"
}

# Run the tests, a few at a time
echo "bench runs: ${#runs[@]} tests from $folder at +period_ns=$period, $parallel at a time, logs in $logs"
started=$(date +%s)
for name in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_test "$name" &
done
wait

# Count the verdicts
# A run that left no verdict counts as failed.
passed=0
for name in "${runs[@]}"; do
    if [ "$(cat "$logs/$name.verdict" 2>/dev/null)" = PASS ]; then
        passed=$((passed + 1))
    fi
done
echo "bench runs: $passed of ${#runs[@]} passed in $(( $(date +%s) - started )) s"
[ $passed -eq ${#runs[@]} ]
