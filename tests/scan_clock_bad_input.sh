#!/bin/sh
# The scan pins of a clock (constraints/scan_clock.tcl) in the sign-off timer:
# the good case gives the one chain of clk_b in the functional mode's case
# analysis, and each bad case stops with the message that names its fault.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
CASE_LIBS="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
export CASE_LIBS
SCAN_CLOCK=$root/constraints/scan_clock.tcl
export SCAN_CLOCK
folder=$root/tests/cases/scan_clock

run_case() {
    CASE=$folder/$1 sta -no_init -no_splash -exit "$folder/run.tcl" > "$scratch/log" 2>&1
}

if ! run_case chains.v; then
    echo "FAIL chains.v: the query stopped"; status=1
elif ! grep -qx 'found: scan_in\[1\] scan_out\[1\]' "$scratch/log"; then
    echo "FAIL chains.v: $(grep -m1 '^found' "$scratch/log" || echo 'no result')"; status=1
else
    echo "ok   chains.v: $(grep -m1 '^found' "$scratch/log")"
fi

for case in mixed_output.v:'scan_out\[1\] is driven from registers of clk_b and of other clocks' \
            open_end.v:'clk_b has 1 scan inputs and 0 scan outputs: scan_in\[1\]'; do
    name=${case%%:*}
    message=${case#*:}
    if run_case "$name" && ! grep -q "scan_ports:.*$message" "$scratch/log"; then
        echo "FAIL $name: the query passed it"; status=1
    elif ! grep -q "scan_ports:.*$message" "$scratch/log"; then
        echo "FAIL $name: no message '$message'"; status=1
    else
        echo "ok   $name: $(grep -m1 -o "scan_ports:.*" "$scratch/log")"
    fi
done
exit $status
