#!/bin/bash
# One lane of continuous integration: run make steps in order, each with its log in the CI folder,
# print a line for each, and write the lane's tally ("passed failed") for the closing line.
# A step that fails leaves its log's last lines in the output, each line named by its step, and the
# lane goes on with the next step.
# Usage: tests/ci_lane.sh CI_DIR LANE [VAR=value ...] -- STEP ...
set -u
dir=$1
lane=$2
shift 2
vars=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    vars+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "ci: lane $lane has no '--' before its steps" >&2
    exit 2
fi
shift
if [ $# -eq 0 ]; then
    echo "ci: lane $lane has no steps" >&2
    exit 2
fi
mkdir -p "$dir"
rm -f "$dir/$lane.tally"
pass=0
fail=0
for step in "$@"; do
    echo "ci: $step ($lane)"
    start=$SECONDS
    if ${MAKE:-make} --no-print-directory "$step" "${vars[@]}" > "$dir/$step.log" 2>&1; then
        pass=$((pass + 1))
        echo "ci: $step passed in $((SECONDS - start)) s"
    else
        fail=$((fail + 1))
        echo "ci: $step FAILED in $((SECONDS - start)) s"
        tail -n 25 "$dir/$step.log" | sed "s/^/ci: $step | /"
    fi
done
echo "$pass $fail" > "$dir/$lane.tally"
echo "ci: lane $lane: $pass passed, $fail failed"
