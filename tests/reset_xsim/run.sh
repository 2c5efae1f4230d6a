#!/bin/sh
# Usage: run.sh [--patch FILE] top|slice LOG [PLUSARG...]
# FOUR_STATE_SIM holds the four-state simulator command, which takes the top module's name
# followed by the source files.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

patch_file=""
if [ "${1:-}" = "--patch" ]; then
    patch_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
    shift 2
fi
if [ $# -lt 2 ]; then
    echo "usage: $0 [--patch FILE] top|slice LOG [PLUSARG...]"
    exit 2
fi
level=$1
log=$2
shift 2

if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FAIL  reset_xsim $level: FOUR_STATE_SIM, the simulator command, is not set"
    exit 1
fi
bench=$root/tests/reset_xsim/reset_xsim_$level.sv
if [ ! -f "$bench" ]; then
    echo "FAIL  reset_xsim $level: no bench $bench"
    exit 1
fi
mkdir -p "$(dirname "$log")"

# A patched run works on a copy of the RTL beside its log.
rtl=$root/rtl
if [ -n "$patch_file" ]; then
    rtl=${log%.log}_rtl
    rm -rf "$rtl"
    cp -r "$root/rtl" "$rtl"
    if ! patch -s -p1 -d "$rtl" < "$patch_file"; then
        echo "FAIL  reset_xsim $level: $patch_file does not apply to the RTL"
        exit 1
    fi
fi

sources="$rtl/npa_pkg.sv $(ls "$rtl"/*.sv | grep -v '/npa_pkg.sv$') $(ls "$root"/tb/models/*.sv) $bench"
$FOUR_STATE_SIM "reset_xsim_$level" $sources "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^reset_xsim: PASS" "$log"; then
    grep -m 5 "ERROR\|FATAL\|error" "$log"
    echo "FAIL  reset_xsim $level: exit $status, see $log"
    exit 1
fi
grep "^reset_xsim: " "$log"
echo "ok    reset_xsim $level"
