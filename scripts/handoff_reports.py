import hashlib
import json
import re
import sys
from pathlib import Path

run, level, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
layout = sys.argv[4]
# The GDS that sign-off read (its path as the run names it) and the file
# that is handed over, which must be the same bytes.
signed_gds, handed_gds = sys.argv[5], Path(sys.argv[6])


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def refuse(text):
    print(f"{level}: {text}")
    sys.exit(1)


report_file = run / "report.json"
if not report_file.is_file():
    refuse(f"no sign-off run in {run}")
report = json.loads(report_file.read_text())

# The excerpts must belong to the layout that is handed over. The DEF is
# compared, because every merge of the GDS stamps it with a new date.
if report["inputs"].get(layout) != digest(layout):
    refuse(f"the sign-off run in {run} read another {layout}")
if signed_gds not in report["inputs"]:
    refuse(f"the sign-off run in {run} names no {signed_gds} among its inputs")
if not handed_gds.is_file():
    refuse(f"no {handed_gds}")
gds_digest = digest(handed_gds)
if report["inputs"][signed_gds] != gds_digest:
    refuse(f"{handed_gds} is not the GDS that the sign-off run in {run} read")


def items(check, keep=lambda name: True):
    entry = report["checks"].get(check)
    if entry is None:
        refuse(f"report.json has no {check} check")
    lines = [f"  {item['status']:5} {item['name']}: {item['text']}" for item in entry["items"] if keep(item["name"])]
    lines += [f"  note: {note}" for note in entry["notes"]]
    if not lines:
        refuse(f"the {check} check has no items")
    return [f"{check}: {entry['status']}"] + lines


def tail(path, markers):
    if not path.is_file():
        refuse(f"no {path}")
    found = [line for line in path.read_text().splitlines() if line.startswith(markers)]
    if not found:
        refuse(f"none of {markers} in {path}")
    return [f"  {path.relative_to(run)}: {line.strip()}" for line in found]


sections = [f"{level}: SIGNOFF {report['verdict']}, sign-off {report['version']}",
            f"GDS handed over: sha256 {gds_digest}, the file that this run read", ""]
# Setup at the slow corner and hold at the fast one, in each mode
sections += items("slack", lambda name: re.fullmatch(r"(setup/\w+/SS|hold/\w+/FF)", name) is not None)
sections += [""] + items("power")
sections += [""] + items("ir")
for rail in ("VDD", "VSS"):
    sections += tail(run / "ir" / f"{rail}.log", ("Worstcase IR drop", "Percentage drop"))
sections += [""] + items("drc")
sections += [""] + items("lvs")
output.write_text("\n".join(sections) + "\n")
print(f"{level}: {len(sections)} lines of sign-off excerpts in {output}")
