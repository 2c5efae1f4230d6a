"""Tables of the repair cells of one step by cause, unit, fan-out, wire length
and drive, from the tree table that scripts/repair_causes.tcl writes.

    python3 scripts/repair_causes.py TREES.tsv [TITLE]

Fails on a missing file, a missing column or an unreadable row."""
import collections
import csv
import sys

COLUMNS = ["root", "kind", "before", "after", "drive_before", "drive_after", "cells", "inverters",
           "fanout", "hpwl", "source", "sink", "control", "cause_placed", "slew_placed",
           "slack_placed", "cause_synth", "slew_synth"]


def bins(value, edges):
    for edge in edges:
        if value < edge:
            return f"< {edge}"
    return f">= {edges[-1]}"


def table(title, counts, trees, total, limit=12):
    print(f"{title}")
    print(f"  {'cells':>7}  {'share':>6}  {'trees':>6}  group")
    rest_cells = rest_trees = 0
    for index, (key, cells) in enumerate(counts.most_common()):
        if index < limit:
            print(f"  {cells:7d}  {100.0 * cells / total:5.1f}%  {trees[key]:6d}  {key}")
        else:
            rest_cells += cells
            rest_trees += trees[key]
    if rest_cells:
        print(f"  {rest_cells:7d}  {100.0 * rest_cells / total:5.1f}%  {rest_trees:6d}  (other groups)")
    print()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: repair_causes.py TREES.tsv [TITLE]")
    with open(sys.argv[1]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"FAIL  {sys.argv[1]}: columns missing: {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        sys.exit(f"FAIL  {sys.argv[1]}: no tree")
    try:
        for row in rows:
            row["cells"] = int(row["cells"])
            row["inverters"] = int(row["inverters"])
            row["fanout"] = int(row["fanout"])
            row["hpwl"] = float(row["hpwl"])
    except ValueError as error:
        sys.exit(f"FAIL  {sys.argv[1]}: unreadable row: {error}")
    total = sum(row["cells"] for row in rows)
    title = sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    print(f"{title}: {total} cells in {len(rows)} trees, "
          f"{sum(row['inverters'] for row in rows)} of them inverters\n")
    groupings = [
        ("By cause, at the step's placement without the step's buffers, driver as the step sized it",
         lambda row: row["cause_placed"]),
        ("By cause, with the driver as synthesis sized it", lambda row: row["cause_synth"]),
        ("By unit pair (source -> sink)", lambda row: f"{row['source']} -> {row['sink']}"),
        ("By driver", lambda row: row["kind"] if not row["control"] or row["control"] == "-" else row["control"]),
        ("By fan-out", lambda row: bins(row["fanout"], [2, 4, 8, 16, 32, 64])),
        ("By wire length (half perimeter, um)", lambda row: bins(row["hpwl"], [10, 30, 60, 100, 200])),
        ("By synthesized drive strength of the driver", lambda row: row["drive_before"]),
        ("By cells in the tree", lambda row: "buffers only" if row["inverters"] == 0 else
         ("inverters only" if row["inverters"] == row["cells"] else "buffers and inverters")),
    ]
    for name, key in groupings:
        counts = collections.Counter()
        trees = collections.Counter()
        for row in rows:
            counts[key(row)] += row["cells"]
            trees[key(row)] += 1
        table(name, counts, trees, total)


main()
