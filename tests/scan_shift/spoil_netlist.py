#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def pin_span(block, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", block)
    if match is None:
        raise ValueError(f"no pin {pin}")
    return match.span(1)


def edit_pin(text, instance_match, pin, value):
    start = instance_match.start(3)
    block = instance_match.group(3)
    first, last = pin_span(block, pin)
    return text[:start + first] + value + text[start + last:]


def instances(text, master_pattern):
    return [match for match in INSTANCE.finditer(text) if re.match(master_pattern, match.group(1))]


def main():
    case_path, netlist_path, output_path = sys.argv[1:4]
    edit = None
    for line in open(case_path):
        if line.startswith("edit "):
            edit = line.split()[1:]
    if edit is None:
        raise ValueError(f"{case_path}: no edit line")
    with open(netlist_path) as netlist:
        text = netlist.read()

    operation = edit[0]
    flops = instances(text, r"SDF[HL]x")
    if operation == "open-si":
        # The scan input of the n-th scan flop is left unconnected.
        text = edit_pin(text, flops[int(edit[1])], "SI", "")
    elif operation == "hold-se":
        # The scan enable of the n-th scan flop is tied low, so it loads D in shift.
        text = edit_pin(text, flops[int(edit[1])], "SE", "1'b0")
    elif operation == "gate-se":
        # The test enable of every clock gate is tied low.
        for gate in reversed(instances(text, r"ICGx")):
            text = edit_pin(text, gate, "SE", "1'b0")
    elif operation == "swap-si":
        # Two flops exchange their scan inputs.
        first, second = flops[int(edit[1])], flops[int(edit[2])]
        first_net = first.group(3)[slice(*pin_span(first.group(3), "SI"))]
        second_net = second.group(3)[slice(*pin_span(second.group(3), "SI"))]
        text = edit_pin(text, second, "SI", first_net)
        text = edit_pin(text, first, "SI", second_net)
    else:
        raise ValueError(f"{case_path}: unknown edit {operation}")

    with open(output_path, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
