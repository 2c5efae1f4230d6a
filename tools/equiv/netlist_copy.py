#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.MULTILINE | re.DOTALL)


def remove_port(text, port):
    header_end = text.index(");")
    header = re.sub(rf"\n\s*{port},|,\s*\n\s*{port}(?=\s*$)", "", text[:header_end])
    if header == text[:header_end]:
        sys.exit(f"FAIL  no port {port} in the module header")
    body = text[header_end:]
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", r"\1wire\2 " + port + ";", body, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL  no output declaration of {port}")
    return header + body


def drop_unconnected(text):
    kept = []
    last = 0
    dropped = 0
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        if match.group(3).strip() == "":
            kept.append(text[last:match.start()])
            last = match.end()
            dropped += 1
    kept.append(text[last:])
    return "".join(kept), dropped


def pin_span(block, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", block)
    if match is None:
        sys.exit(f"FAIL  no pin {pin}")
    return match.span(1)


def find_instance(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2) == name:
            return match
    sys.exit(f"FAIL  no instance {name}")


def driver_of(text, net, output_pins):
    pattern = re.compile(rf"\.({'|'.join(output_pins)})\s*\(\s*{re.escape(net)}\s*\)")
    for match in INSTANCE.finditer(text):
        if pattern.search(match.group(3)):
            return match
    sys.exit(f"FAIL  no cell drives {net}")


def flops(text):
    return [match for match in INSTANCE.finditer(text) if re.match(r"SDF[HL]x|DFF", match.group(1))]


def apply_edit(text, words):
    operation = words[0]
    if operation == "invert-driver":
        # The buffer that drives the net becomes an inverter of the same strength.
        cell = driver_of(text, words[1], ["Y"])
        master = cell.group(1)
        if not master.startswith("BUF"):
            sys.exit(f"FAIL  {words[1]} is driven by {master}, not by a buffer")
        inverter = re.sub(r"^BUFx(\d+)f?", r"INVx\1", master)
        return text[:cell.start(1)] + inverter + text[cell.end(1):], f"{cell.group(2)} {master} -> {inverter}"
    if operation == "swap-pins":
        # Two flops exchange the nets on one pin.
        pin = words[1]
        found = flops(text)
        first, second = found[int(words[2])], found[int(words[3])]
        first_span = pin_span(first.group(3), pin)
        second_span = pin_span(second.group(3), pin)
        first_net = first.group(3)[slice(*first_span)]
        second_net = second.group(3)[slice(*second_span)]
        start = second.start(3)
        text = text[:start + second_span[0]] + first_net + text[start + second_span[1]:]
        start = first.start(3)
        text = text[:start + first_span[0]] + second_net + text[start + first_span[1]:]
        return text, f"{first.group(2)}.{pin} <-> {second.group(2)}.{pin}"
    sys.exit(f"FAIL  unknown edit {operation}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--edit", help="a case file with an 'edit' line")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit("FAIL  the netlist must hold exactly one module")

    for port in arguments.remove_port:
        text = remove_port(text, port)

    # Tap, fill and decap cells have no connections and no liberty views.
    text, dropped = drop_unconnected(text)
    print(f"dropped {dropped} cells without connections")

    if arguments.edit:
        words = None
        for line in open(arguments.edit):
            if line.startswith("edit "):
                words = line.split()[1:]
        if words is None:
            sys.exit(f"FAIL  {arguments.edit}: no edit line")
        text, change = apply_edit(text, words)
        print(f"edit: {change}")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
