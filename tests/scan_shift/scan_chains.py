#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 400
SHIFT_PORTS = {"scan_en": "1'b1", "scan_mode": "1'b1", "core_rst_n": "1'b1", "reg_rst_n": "1'b1"}
CLOCK_PORTS = {"core_clk", "reg_clk"}

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF[HL]|DFF\w*|DHL|DLL)x\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
SCAN_GATE = re.compile(r"^scan_out_gate_\d+$")  # AND with scan_mode ahead of a top scan output; repair may swap its inputs
RESET_SYNC_STAGE = re.compile(r"rst\w*_sync\.stages\[\d+\]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.MULTILINE)
NAME = re.compile(r"\\\S+|[^\s,{}]+")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in DECLARATION.findall(body):
            self.ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = []
        for master, instance, pins in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            connections = {}
            for pin, expression in PIN.findall(pins):
                connections[pin] = expression
            self.instances.append((master, instance, connections))
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.join(left, right)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def port_bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def bits_of(expression):
    """Nets of a pin expression, most significant first."""
    if expression.startswith("{"):
        return NAME.findall(expression[1:-1])
    return [expression]


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.failures = []
        self.traced = {}

    def fail(self, message):
        self.failures.append(message)

    def index(self, module):
        loads = {}
        for master, instance, pins in module.instances:
            child = self.modules.get(master)
            for pin, expression in pins.items():
                nets = bits_of(expression)
                if child is not None and pin in child.ports and child.ports[pin][0] == "input":
                    names = child.port_bits(pin)
                    for position, net in enumerate(nets):
                        loads.setdefault(module.find(net), []).append((master, instance, names[position], pins))
                elif child is None and pin not in OUTPUT_PINS:
                    loads.setdefault(module.find(nets[0]), []).append((master, instance, pin, pins))
        outputs = {}
        for port in module.ports:
            if module.ports[port][0] == "output":
                for bit in module.port_bits(port):
                    outputs[module.find(bit)] = bit
        return loads, outputs

    def successors(self, module, loads, outputs, net, inversions):
        """Scan elements fed by a net, through buffers and inverters."""
        found = []
        pending = [(module.find(net), inversions)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], None, inverted))
            for master, instance, pin, pins in loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, pins, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, (master, pin), inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((module.find(pins["Y"]), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((module.find(pins["Y"]), inverted + 1))
                elif SCAN_GATE.match(instance) and pin in ("A", "B"):
                    pending.append((module.find(pins["Y"]), inverted))
        return found

    def trace_module(self, name):
        """Every chain of a module: scan_in bit -> (scan_out bit, flops, inversions, flop names)."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        loads, outputs = self.index(module)
        chains = {}
        on_chain = set()
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            self.fail(f"{name}: no scan_in or scan_out port")
            self.traced[name] = chains
            return chains

        for start in reversed(module.port_bits("scan_in")):
            net = start
            flops = 0
            inversions = 0
            names = []
            end = None
            while end is None:
                found = self.successors(module, loads, outputs, net, 0)
                scan = [item for item in found if item[0] != "port" or item[1].startswith("scan_out[")]
                if len(scan) != 1:
                    where = names[-1] if names else start
                    what = "ends" if not scan else f"forks to {len(scan)} scan inputs"
                    self.fail(f"{name}: chain from {start} {what} after {where} ({flops} flops)")
                    break
                kind, element, detail, inverted = scan[0]
                inversions += inverted
                if kind == "port":
                    end = element
                elif kind == "flop":
                    if element in on_chain:
                        self.fail(f"{name}: chain from {start} meets {element} a second time")
                        break
                    on_chain.add(element)
                    names.append(element)
                    flops += 1
                    inversions += 1
                    net = detail["QN"]
                else:
                    master, pin = detail
                    inner = self.trace_module(master).get(pin)
                    if inner is None:
                        self.fail(f"{name}: chain from {start} enters {element} at {pin}, which has no chain")
                        break
                    inner_end, inner_flops, inner_inversions, _ = inner
                    flops += inner_flops
                    inversions += inner_inversions
                    names.append(f"{element}/{pin}")
                    net = self.block_output_net(module, element, master, inner_end)
            if end is not None:
                chains[start] = (end, flops, inversions % 2, names)

        # Flops off every chain, apart from the reset synchronizer stages
        for master, instance, pins in module.instances:
            if FLOP.match(master) and instance not in on_chain:
                if master.startswith("DFFASRHQN") and RESET_SYNC_STAGE.search(instance):
                    continue
                self.fail(f"{name}: flop {instance} ({master}) is on no chain")
        self.traced[name] = chains
        return chains

    def block_output_net(self, module, instance, master, port_bit):
        child = self.modules[master]
        port = port_bit.split("[")[0]
        for child_master, name, pins in module.instances:
            if name == instance:
                nets = bits_of(pins[port])
                return nets[child.port_bits(port).index(port_bit)]
        raise KeyError(instance)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for name, _, body in MODULE.findall(text):
            modules[name] = Module(name, body)
    return modules


# SIMULATION COPY
# Kit models exist for RVT only, and every threshold voltage has the same function.
# Flops are bound to a wrapper that delays their output by 10 ps. The clock reaches
# gated flops through the clock gate a few delta cycles late, and without the delay
# a zero-delay netlist would let data race through a flop on those edges.
def simulation_copy(paths, output, wrappers, kit_seq):
    used = set()

    def rename(match):
        indent, base, _, gap = match.groups()
        if PHYSICAL_ONLY.match(f"{base}_ASAP7_75t_"):
            return f"{indent}// {base}{gap}"
        if FLOP.match(f"{base}_ASAP7_75t_"):
            used.add(base)
            return f"{indent}scan_sim_{base}{gap}"
        return f"{indent}{base}_ASAP7_75t_R{gap}"

    cell = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(R|L|SL)(\s+)", re.MULTILINE)
    physical = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$\n?", re.MULTILINE)
    with open(output, "w") as copy:
        for path in paths:
            text = physical.sub("", Path(path).read_text())
            copy.write(cell.sub(rename, text))

    kit = Path(kit_seq).read_text()
    with open(wrappers, "w") as shims:
        shims.write("`timescale 1ns/10ps\n")
        for base in sorted(used):
            header = re.search(rf"^module {base}_ASAP7_75t_R\s*\((.*?)\);(.*?)^\s*endmodule", kit, re.MULTILINE | re.DOTALL)
            if header is None:
                raise ValueError(f"no kit model for {base}_ASAP7_75t_R")
            ports = [port.strip() for port in header.group(1).split(",")]
            outputs = set()
            for names in re.findall(r"^\s*output\s+([\w\s,]+);", header.group(2), re.MULTILINE):
                outputs.update(name.strip() for name in names.split(","))
            shims.write(f"\nmodule scan_sim_{base} ({', '.join(ports)});\n")
            for port in ports:
                shims.write(f"  {'output' if port in outputs else 'input'} {port};\n")
            for port in sorted(outputs):
                shims.write(f"  wire flop_{port};\n  assign #0.01 {port} = flop_{port};\n")
            connections = ", ".join(f".{port}({'flop_' + port if port in outputs else port})" for port in ports)
            shims.write(f"  {base}_ASAP7_75t_R flop ({connections});\nendmodule\n")


def write_bench_include(path, module, chains):
    width = len(module.port_bits("scan_in"))
    ports = []
    lengths = []
    inverts = []
    for position in range(width):
        start = f"scan_in[{position}]"
        if start in chains:
            _, flops, inverted, _ = chains[start]
            ports.append(str(position))
            lengths.append(str(flops))
            inverts.append(str(inverted))
    connections = []
    for port, (direction, msb, lsb) in module.ports.items():
        if port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in SHIFT_PORTS:
            connections.append(f".{port}({SHIFT_PORTS[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as include:
        include.write(f"localparam int SCAN_WIDTH = {width};\n")
        include.write(f"localparam int CHAINS = {len(ports)};\n")
        include.write(f"localparam int PORT [CHAINS] = '{{{', '.join(ports)}}};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(lengths)}}};\n")
        include.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(inverts)}}};\n")
        include.write(f"localparam int MAX_LENGTH = {max(int(length) for length in lengths)};\n")
        include.write("logic [SCAN_WIDTH-1:0] scan_in;\nwire [SCAN_WIDTH-1:0] scan_out;\n")
        include.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and prepare its shift bench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the simulation copy and the bench include")
    parser.add_argument("--kit-seq", required=True, help="the kit's Verilog models of its sequential cells")
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"FAIL  no module {args.top} in {' '.join(args.netlist)}")
        return 1
    chains = Chains(modules)
    traced = chains.trace_module(args.top)
    top = modules[args.top]

    for start in sorted(traced, key=lambda name: int(name[8:-1])):
        end, flops, inverted, _ = traced[start]
        expected = start.replace("scan_in", "scan_out")
        verdict = "ok  "
        if end != expected:
            chains.fail(f"{args.top}: chain from {start} ends at {end}, not {expected}")
            verdict = "FAIL"
        elif flops > CHAIN_LIMIT:
            chains.fail(f"{args.top}: chain {start} has {flops} flops, above {CHAIN_LIMIT}")
            verdict = "FAIL"
        print(f"{verdict}  chain {start} -> {end}: {flops} flops, {'inverting' if inverted else 'non-inverting'}")
    for module_name in sorted(chains.traced):
        if module_name == args.top:
            continue
        for start, (end, flops, inverted, _) in sorted(chains.traced[module_name].items()):
            if flops > CHAIN_LIMIT:
                chains.fail(f"{module_name}: chain {start} has {flops} flops, above {CHAIN_LIMIT}")

    covered = sum(len(names) for _, _, _, names in traced.values())
    print(f"chains of {args.top}: {len(traced)}, elements on them: {covered}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if traced:
        simulation_copy(args.netlist, out / "netlist_sim.v", out / "flop_wrappers.v", args.kit_seq)
        write_bench_include(out / "chains.svh", top, traced)

    for failure in chains.failures:
        print(f"FAIL  {failure}")
    return 1 if chains.failures else 0


if __name__ == "__main__":
    sys.exit(main())
