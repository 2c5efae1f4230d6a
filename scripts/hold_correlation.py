#!/usr/bin/env python3
import argparse
import csv
import os
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Sign-off's timing table lists what each exception covers in one field, and
# the top's reset exception names every data pin of its flops (826,464
# characters), over the csv module's default limit.
csv.field_size_limit(sys.maxsize)


KINDS = {"hold": ("min", ("hold", "output hold", "removal")),
         "setup": ("max", ("setup", "output setup", "recovery"))}


# Hold, output hold and removal ends (or setup, output setup and recovery
# ends) of one mode and corner, in ps.
def read_signoff(path, check):
    side, kinds = KINDS[check]
    ends = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack" or row[1] != side:
                continue
            if row[2] not in kinds or len(row) != 7:
                raise ValueError(f"{path}: unparsed slack line {row}")
            slack = float(row[4]) * 1000.0
            ends[row[5]] = min(slack, ends.get(row[5], slack))
    if not ends:
        raise ValueError(f"{path}: no {check} slack lines")
    return ends


def read_eco(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            mode, corner, end, slack = fields
            listed = ends.setdefault((mode, corner), {})
            if end != "ends":
                listed[end] = float(slack)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--check", choices=sorted(KINDS), default="hold")
    parser.add_argument("--signoff", required=True, help="the level's timing folder of a sign-off run")
    parser.add_argument("--eco", required=True, nargs="+", help="the ECO session's ends of the check, one file a mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--reach", type=float, default=30.0, help="ps up to which the ECO's ends are listed")
    args = parser.parse_args()

    eco = {}
    for path in args.eco:
        eco.update(read_eco(path))

    failures = 0
    worst_gap = 0.0
    print(f"{args.check} correlation, {args.level}: sign-off against the ECO's reading, ps")
    for mode in args.modes:
        for corner, eco_corner in CORNERS.items():
            signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"), args.check)
            if (mode, eco_corner) not in eco:
                print(f"FAIL  {mode} {corner}: no ECO reading")
                failures += 1
                continue
            ours = eco[(mode, eco_corner)]
            worst = sorted(signoff, key=signoff.get)[: args.count]
            worst += [end for end in sorted(ours, key=ours.get)[: args.count] if end not in worst]
            print(f"  {mode} {corner}")
            print(f"    {'sign-off':>9} {'ECO':>9} {'gap':>7}  end")
            for end in sorted(worst, key=lambda end: signoff.get(end, 1e9)):
                theirs = signoff.get(end)
                mine = ours.get(end)
                if theirs is None:
                    print(f"    {'none':>9} {mine:9.2f} {'':>7}  {end}")
                    failures += 1
                    continue
                if mine is None:
                    if theirs < args.reach - args.tolerance:
                        print(f"    {theirs:9.2f} {'>' + str(int(args.reach)):>9} {'':>7}  {end}")
                        failures += 1
                    continue
                gap = mine - theirs
                worst_gap = max(worst_gap, abs(gap))
                mark = "" if abs(gap) <= args.tolerance else "  over"
                failures += bool(mark)
                print(f"    {theirs:9.2f} {mine:9.2f} {gap:+7.2f}  {end}{mark}")
    verdict = "ok   " if failures == 0 else "FAIL "
    print(f"{verdict} {args.check}-correlation {args.level}: largest gap {worst_gap:.2f} ps over the "
          f"{args.count} worst ends of each side (at most {args.tolerance:.2f}), {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  correlation: {error}")
        sys.exit(1)
