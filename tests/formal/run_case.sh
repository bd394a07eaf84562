#!/bin/bash
# One case of the mutant 103 miter

# Arguments: case folder, the gates' test enable (scan_en or test_mode),
# mutation, test_mode, scan_en, the task that gives the expected outcome
# (proof, counterexample or late_counterexample) and for a counterexample the
# number of its beat schedule.
case_dir=$1
gate_enable=$2
mutation=$3
test_mode=$4
scan_en=$5
expected=$6
schedule=${7:-0}
time_limit=${FORMAL_TIME_LIMIT:-600}
sby_file=tests/formal/mutant_103.sby
miter_source=tests/formal/mutant_103_miter.sv

report() {
    echo "formal $(basename "$case_dir"): $*"
}

# Run one task of the sby file and keep its status line
run_task() {
    local task=$1
    local begun=$(date +%s)
    report "$task running (limit $time_limit s), log in $case_dir/$task.log"
    FORMAL_MODEL=$case_dir/model timeout "$time_limit" sby -f -d "$case_dir/$task" "$sby_file" "$task" \
        > "$case_dir/$task.log" 2>&1
    local status=$?
    seconds=$(( $(date +%s) - begun ))
    done_line=$(grep -o 'DONE (.*)' "$case_dir/$task.log" | tail -1)
    if [ $status -eq 124 ]; then
        done_line="timed out after $time_limit s"
    elif [ -z "$done_line" ]; then
        done_line="no result (exit $status)"
    fi
    report "$task: $done_line in $seconds s"
}

# Copy the modules and write the models
rm -rf "$case_dir"
mkdir -p "$case_dir"
python3 tests/formal/prepare.py --gate-enable "$gate_enable" --mutation "$mutation" --out "$case_dir/model" \
    > "$case_dir/prepare.log" 2>&1 || { cat "$case_dir/prepare.log"; report "FAIL, the copies could not be made"; exit 1; }
report "gates on $gate_enable, $mutation, test_mode $test_mode, scan_en $scan_en"
python3 tests/formal/probes.py --sources "$case_dir/model" --miter "$miter_source" --gate-enable "$gate_enable" \
    --test-mode "$test_mode" --scan-en "$scan_en" --schedule "$schedule" > "$case_dir/probes.log" 2>&1
status=$?
grep '^probes: ' "$case_dir/probes.log"
[ $status -eq 0 ] || { report "FAIL, the models could not be written"; exit 1; }

# Prove the shared registers equal
# The proof's model takes the mutant's shared registers from the original,
# so nothing after this step counts unless the lemma is proved.
run_task shared
if [ "$done_line" != "DONE (PASS, rc=0)" ]; then
    report "FAIL, the shared registers are not proved equal ($done_line)"
    exit 1
fi

# Prove the outputs equal, or find where they differ
if [ "$expected" = proof ]; then
    run_task proof
    if [ "$done_line" != "DONE (PASS, rc=0)" ] || ! grep -q 'successful proof by k-induction' "$case_dir/proof.log"; then
        grep -h 'failed assertion' "$case_dir/proof.log" | sed 's/.*summary: *//'
        report "FAIL, no proof ($done_line)"
        exit 1
    fi
    report "PASS, the mutant changes no used output (k-induction)"
else
    run_task "$expected"
    trace=$(grep -o 'counterexample trace: .*' "$case_dir/$expected.log" | head -1)
    failed=$(grep -o 'failed assertion .* at model/[^:]*:[0-9]*' "$case_dir/$expected.log" | head -1)
    if [ "$done_line" != "DONE (FAIL, rc=2)" ] || [ -z "$trace" ] || [ -z "$failed" ]; then
        report "FAIL, no counterexample ($done_line)"
        exit 1
    fi
    line=${failed##*:}
    step=$(grep -o "${failed##* at }[^ ]* step [0-9]*" "$case_dir/$expected.log" | grep -o '[0-9]*$' | head -1)
    report "$trace"
    report "fails at step $step on line $line: $(sed -n "${line}p" "$miter_source" | sed 's/^ *//')"
    report "PASS, a counterexample as expected"
fi
