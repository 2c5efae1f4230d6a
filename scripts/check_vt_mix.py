#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PERCENT = 35.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def count_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")

    flavors = Counter()
    excluded = Counter()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if PHYSICAL_ONLY.match(master):
            excluded["fill and tap"] += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            excluded[f"macro {master}"] += 1
            continue
        if match.group(1) not in FLAVORS:
            raise ValueError(f"{path}: no threshold voltage in the name of {master}")
        flavors[FLAVORS[match.group(1)]] += 1
    return modules[0], flavors, excluded


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one netlist")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PERCENT, help="highest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        try:
            top, flavors, excluded = count_cells(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            failed = True
            continue

        total = sum(flavors.values())
        if total == 0:
            print(f"FAIL  {path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * flavors["SLVT"] / total
        verdict = "ok  " if share <= args.limit else "FAIL"
        failed |= share > args.limit
        print(f"{verdict}  {top}: SLVT {flavors['SLVT']} of {total} cells = {share:.1f}% (limit {args.limit:.0f}%), "
              f"LVT {flavors['LVT']}, RVT {flavors['RVT']}  [{path}]")
        for name, count in sorted(excluded.items()):
            print(f"      not counted: {count} {name}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
