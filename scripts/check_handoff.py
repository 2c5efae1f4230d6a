import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SESSION_ITEMS = {
    "func": ["netlist", "spef", "lef"] + [f"liberty/{corner}" for corner in CORNERS] + ["sdc/func"],
    "shift": ["netlist", "sdc/shift"],
    "def": ["def"],
}
MACROS = {
    "npa_slice": ["fakeram7_256x32"],
    "npa_top": ["fakeram_256x64", "npa_slice:filled", "fakeram7_256x32"],
}
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|sdc\.tcl")
PORT_DELAY = re.compile(r"^set_(input|output)_delay -?[0-9.]+ ")

failures = []


def fail(text):
    print(f"FAIL  {text}")
    failures.append(text)


def views(level):
    names = [f"{level}.{suffix}" for suffix in ("gds", "v", "odb", "def", "spef", "lef")]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS[1:]]
    return names


# Every line of a session's log must be an information message of the
# reader or a result line of the check script.
def judge_log(path, expected):
    if not path.is_file():
        fail(f"{path}: no log")
        return
    seen = []
    unparsed = 0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.strip() or line.startswith("[INFO "):
            continue
        match = re.match(r"CHECK ok (\S+): (.*)$", line)
        if match:
            seen.append(match.group(1))
            print(f"ok    {match.group(1)}: {match.group(2)}")
            continue
        unparsed += 1
        if unparsed <= 5:
            fail(f"{path.name} line {number}: {line}")
    if unparsed > 5:
        fail(f"{path.name}: {unparsed - 5} more lines of the same kind")
    for item in expected:
        if item not in seen:
            fail(f"{path.name}: no result for {item}")


def judge_sdc(path):
    lines = path.read_text().splitlines()
    delays = 0
    for number, line in enumerate(lines, 1):
        if HELPER.search(line):
            fail(f"{path.name} line {number} refers to the sign-off helper: {line}")
        if line.startswith(("set_input_delay", "set_output_delay")):
            if not PORT_DELAY.match(line):
                fail(f"{path.name} line {number} is not a plain port delay: {line}")
            delays += 1
    if delays == 0:
        fail(f"{path.name}: no port delays")
    else:
        print(f"ok    {path.name}: {delays} plain port delays, no source line and no helper call")


def compare_timing(source, handoff):
    rows = {}
    for path in (source, handoff):
        table = {}
        for line in path.read_text().splitlines():
            corner, side, endpoint, slack = line.split("\t")
            table[(corner, side, endpoint)] = float(slack)
        if not table:
            fail(f"{path}: no paths")
        rows[path] = table
    if set(rows[source]) != set(rows[handoff]):
        fail(f"{handoff.name}: its worst endpoints differ from those of the source constraints")
        return
    gap = max(abs(rows[source][key] - rows[handoff][key]) for key in rows[source])
    worst = {side: min(slack for (_, s, _), slack in rows[source].items() if s == side) for side in ("max", "min")}
    if gap > 0.001:
        fail(f"{handoff.name}: slack differs from the source constraints' by up to {gap:.6f}")
    else:
        print(f"ok    {handoff.name}: {len(rows[source])} worst endpoints, setup {worst['max']:.3f}, "
              f"hold {worst['min']:.3f}, largest difference {gap:.6f}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    command = sys.argv[1]
    if command == "timing":
        compare_timing(Path(sys.argv[2]), Path(sys.argv[3]))
    elif command == "views":
        folder, level, python, logs = Path(sys.argv[2]), sys.argv[3], sys.argv[4], Path(sys.argv[5])
        for name in views(level):
            path = folder / level / name
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"{path}: missing or empty")
        if failures:
            return
        for mode in MODES:
            judge_log(logs / f"{level}_{mode}.log", SESSION_ITEMS[mode])
            judge_sdc(folder / level / f"{level}_{mode}.sdc")
            for corner in CORNERS[1:]:
                judge_sdc(folder / level / f"{level}_{mode}_{corner}.sdc")
        judge_log(logs / f"{level}_def.log", SESSION_ITEMS["def"])
        # The open OpenROAD can't read the layout tool's database schema, so the
        # database is held to the routed one of record instead.
        database = folder / level / f"{level}.odb"
        record = Path(sys.argv[6]) / "6_final.odb"
        if not record.is_file() or digest(database) != digest(record):
            fail(f"{database}: differs from {record}")
        else:
            print(f"ok    {database.name}: the routed database of record")
        gds_log = logs / f"{level}_gds.log"
        try:
            result = subprocess.run([python, str(Path(__file__).with_name("check_handoff_gds.py")),
                                     str(folder / level / f"{level}.gds"), level, *MACROS[level]],
                                    capture_output=True, text=True, timeout=1200)
            gds_log.write_text(result.stdout + result.stderr)
            if result.returncode != 0:
                fail(f"{level}.gds: the reader exited with {result.returncode}")
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{level}.gds: {error}")
        judge_log(gds_log, ["gds"])
    else:
        fail(f"unknown command {command}")
    if failures:
        print(f"HANDOFF FAIL: {len(failures)} problems")
        sys.exit(1)


if __name__ == "__main__":
    main()
