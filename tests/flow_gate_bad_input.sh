#!/bin/sh
# Each case must fail the gate, and must pass once pending lists its key.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

for case in negative_slack:flow_setup_case drc:flow_drc_case; do
    name=${case%%:*}
    key=${case##*:}
    folder=$root/tests/cases/flow_gate/$name
    if python3 "$root/scripts/check_flow_gate.py" "$scratch/none" case "$folder" > "$scratch/log" 2>&1; then
        echo "FAIL $name: the gate passed it"; status=1
    elif ! grep -q "^FAIL  $key" "$scratch/log"; then
        echo "FAIL $name: no failure on $key"; status=1
    else
        echo "ok   $name: $(grep -m1 "^FAIL" "$scratch/log")"
    fi
    echo "$key  listed for the test" > "$scratch/pending"
    if ! python3 "$root/scripts/check_flow_gate.py" "$scratch/pending" case "$folder" > "$scratch/log" 2>&1; then
        echo "FAIL $name: still failing with $key pending"; status=1
    fi
done

# A report without its figures must fail, never pass.
: > "$scratch/6_route_figures.rpt"
: > "$scratch/5_route_drc.rpt"
if python3 "$root/scripts/check_flow_gate.py" "$scratch/none" case "$scratch" > "$scratch/log" 2>&1; then
    echo "FAIL empty report: the gate passed it"; status=1
else
    echo "ok   empty report: $(grep -m1 "^FAIL" "$scratch/log")"
fi
exit $status
