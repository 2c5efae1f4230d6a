#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

expect_refusal() {
    case_file="$root/tests/cases/grade/$1.tcl"
    if [ ! -f "$case_file" ]; then
        echo "FAIL $1: $case_file is missing"
        status=1
        return
    fi
    tclsh "$root/grade/setup.tcl" "$scratch/$1" "$case_file" >"$scratch/$1.log" 2>&1
    code=$?
    if [ $code -ne 1 ]; then
        echo "FAIL $1: exit $code, expected 1"
        status=1
    elif ! grep -q "$2" "$scratch/$1.log"; then
        echo "FAIL $1: no message '$2'"
        status=1
    elif [ -e "$scratch/$1" ]; then
        echo "FAIL $1: outputs were written"
        status=1
    else
        echo "ok   $1: $(grep -m1 "$2" "$scratch/$1.log")"
    fi
}

expect_refusal transition_above_kit "data transition limit of 350 ps is above"
expect_refusal corner_not_in_kit "is characterized at 0.63 V, not 0.60 V"
expect_refusal layer_above_kit "go above the kit's top routing layer M7"
expect_refusal macro_derate_below_cells "typical-only macros are derated less"

if tclsh "$root/grade/setup.tcl" "$scratch/nearline" >"$scratch/nearline.log" 2>&1 && [ -s "$scratch/nearline/derates.sdc" ]; then
    echo "ok   nearline: accepted"
else
    echo "FAIL nearline: the grade's own table was refused"
    cat "$scratch/nearline.log"
    status=1
fi
exit $status
