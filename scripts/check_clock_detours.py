# ---------------------------------------------------------------
# check_clock_detours.py   Clock net detours against the allowed list
# ---------------------------------------------------------------
"""Usage:
  python3 scripts/check_clock_detours.py REPORT LIST

REPORT is the clock-detour report of the global-route or the closing
stage (clock_detours.txt, close_clock_detours.txt), LIST the
committed flow/clock_detours.txt. Exits 1 on any failure.
"""
import fnmatch
import re
import sys

LIMIT = 100.0

# The clk port net and the buffer chain that the clock tree stage
# builds from it to the root gates
TRUNK = ["clk", "clk_channel_*_net", "clk_root_net", "clk_trunk_*_net", "clk_tap_*_net"]
COLUMNS = ["net", "beyond_um", "driver", "cell", "pins"]


def fail(message):
    print(f"clock detours: FAIL, {message}")
    sys.exit(1)


def matches(name, entry):
    return name == entry or fnmatch.fnmatchcase(name, entry)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the report: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = re.fullmatch(r"clock nets over (\d+\.\d) um beyond their pins: (\d+)", lines[0])
    if not header:
        fail(f"{path} line 1 is not the report's header: {lines[0]!r}")
    if float(header.group(1)) != LIMIT:
        fail(f"{path} is written for {header.group(1)} um, the check's limit is {LIMIT:.1f} um")
    if len(lines) < 2 or lines[1].split() != COLUMNS:
        fail(f"{path} line 2 is not the column header {' '.join(COLUMNS)}")
    nets = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"\d+\.\d", fields[1]) or not fields[4].isdigit():
            fail(f"{path} line {number} cannot be parsed: {line!r}")
        nets.append((fields[0], float(fields[1]), fields[2], fields[3], int(fields[4])))
    if len(nets) != int(header.group(2)):
        fail(f"{path} counts {header.group(2)} nets in its header but lists {len(nets)}")
    return nets


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the list: {error}")
    entries, problems = [], []
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not fields[1].strip():
            problems.append(f"{path} line {number}: entry {fields[0]} has no reason")
        entries.append(fields[0])
    return entries, problems


if len(sys.argv) != 3:
    fail("usage: check_clock_detours.py REPORT LIST")
nets = read_report(sys.argv[1])
entries, problems = read_list(sys.argv[2])
print(f"read {sys.argv[1]}, clock nets over {LIMIT:.1f} um: {len(nets)}")
print(f"read {sys.argv[2]}, entries: {len(entries)}")

for name, beyond, driver, cell, pins in nets:
    trunk = [pattern for pattern in TRUNK if matches(name, pattern)]
    listed = [entry for entry in entries if matches(name, entry)]
    if trunk:
        status = "TRUNK, never allowed"
        problems.append(f"trunk net {name} reaches {beyond:.1f} um beyond its pins")
    elif listed:
        status = f"listed as {listed[0]}"
    else:
        status = "NOT LISTED"
        problems.append(f"{name} reaches {beyond:.1f} um beyond its pins and is not listed")
    print(f"  {name:<48} {beyond:8.1f} um  {driver} ({cell}, {pins} pins)  {status}")

for entry in entries:
    if not any(matches(net[0], entry) for net in nets):
        print(f"  list entry {entry} matches no net over the limit")

for problem in problems:
    print(f"  error: {problem}")
if problems:
    fail(f"problems found: {len(problems)}")
print(f"clock detours: PASS, nets over {LIMIT:.1f} um: {len(nets)}, all listed, none on the trunk")
