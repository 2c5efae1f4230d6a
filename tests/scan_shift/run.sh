#!/bin/sh
# Usage: run.sh OUT_DIR TOP NETLIST...
# FOUR_STATE_SIM holds the simulator command, which takes the top module's name
# followed by the sources, GATE_SIM_FLAGS its options for a netlist of kit cells,
# and KIT_VERILOG the folder of the kit's cell models.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -lt 3 ]; then
    echo "usage: $0 OUT_DIR TOP NETLIST..."
    exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
top=$2
shift 2

for setting in FOUR_STATE_SIM KIT_VERILOG; do
    eval value=\${$setting:-}
    if [ -z "$value" ]; then
        echo "FAIL  scan_shift $top: $setting is not set"
        exit 1
    fi
done
kit_models=$(ls "$KIT_VERILOG"/asap7sc7p5t_*.v 2>/dev/null)
kit_seq=$(ls "$KIT_VERILOG"/asap7sc7p5t_SEQ_*.v 2>/dev/null)
if [ -z "$kit_seq" ]; then
    echo "FAIL  scan_shift $top: no sequential cell models in $KIT_VERILOG"
    exit 1
fi

# CHAINS FROM THE NETLIST
rm -f "$out/chains.svh" "$out/netlist_sim.v" "$out/flop_wrappers.v"
python3 "$here/scan_chains.py" --top "$top" --out "$out" --kit-seq "$kit_seq" "$@" > "$out/chains.log" 2>&1
traced=$?
grep -v "^ok " "$out/chains.log" | head -40
if [ "$(grep -c '^FAIL' "$out/chains.log")" -gt 40 ]; then
    echo "      and more, $(grep -c '^FAIL' "$out/chains.log") failures in all"
fi
if [ ! -f "$out/chains.svh" ]; then
    echo "FAIL  scan_shift $top: no chain table, see $out/chains.log"
    exit 1
fi

# SHIFT SIMULATION
# The bench includes chains.svh from the folder it runs in.
sources="$kit_models $(ls "$root"/tb/models/fakeram*.sv) $out/flop_wrappers.v $out/netlist_sim.v $here/scan_shift_tb.sv"
(cd "$out" && $FOUR_STATE_SIM scan_shift_tb ${GATE_SIM_FLAGS:-} $sources > "$out/sim.log" 2>&1)
simulated=$?
if [ $simulated -ne 0 ] || ! grep -q "^scan_shift: PASS" "$out/sim.log"; then
    grep -m 4 "^scan_shift: chain" "$out/sim.log"
    grep "^scan_shift: FAIL\|error" "$out/sim.log" | head -8
    echo "FAIL  scan_shift $top: simulation exit $simulated, see $out/sim.log"
    exit 1
fi
grep "^scan_shift: " "$out/sim.log"
if [ $traced -ne 0 ]; then
    echo "FAIL  scan_shift $top: chain rules, see $out/chains.log"
    exit 1
fi
echo "ok    scan_shift $top"
