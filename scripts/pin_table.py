#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "npa_pkg.sv"
DIEAREA = re.compile(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
PIN_START = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
LOCATION = re.compile(r"^\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;$")
OTHER = re.compile(r"^\+\s+(PORT|DIRECTION\s+\w+|USE\s+\w+)(\s+\+\s+(DIRECTION\s+\w+|USE\s+\w+))*$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def package_value(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise ValueError(f"no {name} in {PACKAGE}")
    return int(match.group(1))


def read_def(path):
    units = None
    outline = None
    pins = {}
    in_pins = False
    current = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not in_pins:
            if units is None and UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            elif outline is None and line.startswith("DIEAREA"):
                match = DIEAREA.match(line)
                if match is None:
                    raise ValueError(f"{path}:{number}: unread DIEAREA")
                outline = [(int(x), int(y)) for x, y in POINT.findall(match.group(1))]
            elif re.match(r"^PINS\s+\d+\s*;$", line):
                in_pins = True
            continue
        if line == "END PINS":
            break
        start = PIN_START.match(line)
        if start:
            current = {"name": start.group(1), "special": "SPECIAL" in start.group(2), "shapes": [], "at": None}
            pins[current["name"]] = current
            continue
        if current is None:
            raise ValueError(f"{path}:{number}: pin data before any pin: {line}")
        layer = LAYER.match(line)
        location = LOCATION.match(line)
        if layer:
            current["shapes"].append((layer.group(1), *map(int, layer.group(2, 3, 4, 5))))
        elif location:
            if location.group(4) != "N":
                raise ValueError(f"{path}:{number}: {current['name']} has orientation {location.group(4)}, not read here")
            current["at"] = (int(location.group(2)), int(location.group(3)))
        elif not OTHER.match(line):
            raise ValueError(f"{path}:{number}: unread pin line: {line}")
    if units is None or outline is None or not in_pins:
        raise ValueError(f"{path}: UNITS, DIEAREA or PINS missing")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, pins


def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    named = []
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if x0 == x1:
            name = "left" if x0 == min(xs) else "right" if x0 == max(xs) else "notch, vertical edge"
            named.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = "bottom" if y0 == min(ys) else "top" if y0 == max(ys) else "notch, horizontal edge"
            named.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        else:
            raise ValueError("the outline is not rectilinear")
    return named


def edge_of(box, edges, reach):
    xl, yl, xh, yh = box
    best = (None, None, None)
    for name, axis, value, low, high in edges:
        if axis == "x" and low <= yl and yh <= high:
            inset = 0 if xl <= value <= xh else min(abs(xl - value), abs(xh - value))
            position = (yl + yh) / 2
        elif axis == "y" and low <= xl and xh <= high:
            inset = 0 if yl <= value <= yh else min(abs(yl - value), abs(yh - value))
            position = (xl + xh) / 2
        else:
            continue
        if inset <= reach and (best[0] is None or inset < best[2]):
            best = (name, position, inset)
    return best


def owner(base, bit, slices, slice_chains, split_scan):
    if split_scan and base in ("scan_in", "scan_out") and bit is not None:
        if bit < slices * slice_chains:
            return f"{base}, slice {bit // slice_chains}"
        return f"{base}, top"
    return base


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a routed DEF by port and edge, in um from the lower-left corner")
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=0.5, help="largest gap in um between a pin and its edge")
    args = parser.parse_args()

    slices = package_value("SLICES")
    slice_chains = package_value("SLICE_CHAINS")
    units, outline, pins = read_def(args.def_file)
    edges = edges_of(outline)

    # Scan bits are named by owner only where the block holds the slices' chains
    scan_bits = [int(BIT.match(name).group(2)) for name in pins if name.startswith("scan_in[")]
    split_scan = bool(scan_bits) and max(scan_bits) >= slice_chains

    groups = defaultdict(list)
    failures = 0
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if pin["at"] is None or len(pin["shapes"]) != 1:
            print(f"FAIL  {name}: {len(pin['shapes'])} shapes, location {pin['at']}")
            failures += 1
            continue
        layer, xl, yl, xh, yh = pin["shapes"][0]
        x, y = pin["at"]
        edge, position, inset = edge_of((x + xl, y + yl, x + xh, y + yh), edges, args.reach * units)
        if edge is None:
            print(f"FAIL  {name}: at ({x / units}, {y / units}), more than {args.reach} um from every edge")
            failures += 1
            continue
        bit_match = BIT.match(name)
        base, bit = (bit_match.group(1), int(bit_match.group(2))) if bit_match else (name, None)
        groups[(owner(base, bit, slices, slice_chains, split_scan), edge, layer)].append((position / units, inset / units))

    print(f"{'port':20} {'bits':>5} {'edge':24} {'layer':5} {'from um':>9} {'to um':>9} {'inset um':>9}")
    for (label, edge, layer), members in sorted(groups.items(), key=lambda item: (item[0][1], min(p for p, _ in item[1]))):
        positions = [position for position, _ in members]
        inset = max(gap for _, gap in members)
        print(f"{label:20} {len(members):5d} {edge:24} {layer:5} {min(positions):9.3f} {max(positions):9.3f} {inset:9.3f}")
    print(f"signal pins: {sum(len(members) for members in groups.values())}, unplaced or away from the outline: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
