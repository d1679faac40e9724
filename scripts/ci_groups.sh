#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_groups.sh : landing checks in groups side by side
# ---------------------------------------------------------------------------
# ci_groups.sh DIR INPUTS "STEPS" GROUP... where each GROUP is
# NAME:THREADS:JOBS:STEP,STEP,... and STEPS gives the order of the verdicts.
set -u
dir=$1
inputs=$2
order=$3
shift 3
make_command=${MAKE:-make}
tail_lines=40

rm -rf "$dir" && mkdir -p "$dir/steps"
ci_start=$(date +%s)

# Every listed step in exactly one group
listed=""
for group in "$@"; do
    listed="$listed ${group##*:}"
done
listed=${listed//,/ }
unplaced=""
for step in $order; do
    count=$(printf '%s\n' $listed | grep -cxF "$step")
    [ "$count" -eq 1 ] || unplaced="$unplaced $step"
done
if [ -n "$unplaced" ]; then
    echo "ci: steps not in exactly one group:$unplaced"
    exit 1
fi

# Inputs that several groups read
start=$(date +%s)
$make_command --no-print-directory "$inputs" > "$dir/$inputs.log" 2>&1
inputs_status=$?
seconds=$(( $(date +%s) - start ))
if [ $inputs_status -eq 0 ]; then
    echo "$(date +%H:%M:%S) $inputs PASS $seconds s"
else
    tail -n $tail_lines "$dir/$inputs.log"
    echo "$(date +%H:%M:%S) $inputs FAIL $seconds s, see $dir/$inputs.log"
fi

# $1 name, $2 threads, $3 sign-off jobs, $4 steps with commas
run_group() {
    local log=$dir/$1.log step step_log start status seconds verdict
    : > "$log"
    for step in ${4//,/ }; do
        step_log=$dir/steps/$step.log
        start=$(date +%s)
        $make_command --no-print-directory THREADS=$2 SIGNOFF_JOBS=$3 "$step" > "$step_log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - start ))
        verdict=PASS
        [ $status -eq 0 ] || verdict=FAIL
        echo "$verdict $seconds $1" > "$dir/steps/$step.verdict"
        { echo "==== $step"; cat "$step_log"; } >> "$log"
        printf '%s %-6s %-26s %s %5d s\n' "$(date +%H:%M:%S)" "$1" "$step" $verdict $seconds
    done
}

# Groups
for group in "$@"; do
    IFS=: read -r name threads jobs steps <<< "$group"
    [ -n "$steps" ] || continue
    echo "$(date +%H:%M:%S) $name: $threads threads, $jobs sign-off jobs, log $dir/$name.log"
    run_group "$name" "$threads" "$jobs" "$steps" &
done
wait

# Full logs
for group in "$@"; do
    name=${group%%:*}
    [ -s "$dir/$name.log" ] || continue
    echo
    echo "==== group $name ($dir/$name.log)"
    cat "$dir/$name.log"
done

# Verdicts in the order of the steps
echo
printf '%-26s %-7s %7s  %-6s %s\n' step verdict seconds group log
passed=0
failed=0
failures=""
[ $inputs_status -eq 0 ] || { failed=1; failures=" $inputs"; }
for step in $order; do
    read -r verdict seconds name < "$dir/steps/$step.verdict" 2>/dev/null || { verdict=FAIL; seconds=-; name=-; }
    if [ "$verdict" = PASS ]; then
        printf '%-26s %-7s %7s  %s\n' "$step" $verdict "$seconds" "$name"
        passed=$((passed + 1))
    else
        printf '%-26s %-7s %7s  %-6s %s\n' "$step" $verdict "$seconds" "$name" "$dir/steps/$step.log"
        failed=$((failed + 1))
        failures="$failures $step"
    fi
done

# Tails of failed steps
for step in $failures; do
    [ "$step" = "$inputs" ] && continue
    echo
    echo "==== $step failed, log $dir/steps/$step.log, last $tail_lines lines"
    tail -n $tail_lines "$dir/steps/$step.log" 2>/dev/null || echo "no log"
done

echo
echo "wall time $(( $(date +%s) - ci_start )) s"
[ $failed -eq 0 ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
