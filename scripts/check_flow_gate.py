#!/usr/bin/env python3
import re
import sys
from pathlib import Path

FIGURES = {
    "setup": "setup WNS slow, ps",
    "hold_slow": "hold WNS slow, ps",
    "hold_fast": "hold WNS fast, ps",
}


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_figures(report):
    values = {}
    for line in report.read_text().splitlines():
        for name, label in FIGURES.items():
            if line.startswith(label):
                match = re.match(re.escape(label) + r"\s+(-?\d+(\.\d+)?)\s*$", line)
                if not match:
                    raise ValueError(f"{report}: cannot read '{line}'")
                values[name] = float(match.group(1))
    missing = [name for name in FIGURES if name not in values]
    if missing:
        raise ValueError(f"{report}: no line for {', '.join(missing)}")
    return values


def count_violations(report):
    text = report.read_text()
    count = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and count == 0:
        raise ValueError(f"{report}: content without a violation line")
    return count


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2 != 0:
        print("usage: check_flow_gate.py PENDING LEVEL REPORT_DIR [LEVEL REPORT_DIR ...]")
        return 2
    pending = pending_keys(Path(sys.argv[1]))
    failures = 0
    pairs = list(zip(sys.argv[2::2], sys.argv[3::2]))
    for level, folder in pairs:
        folder = Path(folder)
        try:
            figures = read_figures(folder / "6_route_figures.rpt")
            violations = count_violations(folder / "5_route_drc.rpt")
        except (OSError, ValueError) as error:
            print(f"FAIL  {level}: {error}")
            failures += 1
            continue
        checks = [(f"flow_setup_{level}", figures["setup"] >= 0, f"setup WNS {figures['setup']:.1f} ps at SS"),
                  (f"flow_hold_{level}", min(figures["hold_slow"], figures["hold_fast"]) >= 0,
                   f"hold WNS {figures['hold_slow']:.1f} ps at SS, {figures['hold_fast']:.1f} ps at FF"),
                  (f"flow_drc_{level}", violations == 0, f"{violations} router DRC violations")]
        for key, passed, detail in checks:
            if passed:
                print(f"ok    {key:22s} {detail}")
            elif key in pending:
                print(f"open  {key:22s} {detail} (listed in pending)")
            else:
                print(f"FAIL  {key:22s} {detail}")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
