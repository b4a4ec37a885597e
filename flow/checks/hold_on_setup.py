#!/usr/bin/env python3
# Hold delay cells on the worst setup paths of each mode

import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"hold_on_setup: {message}")
    print("CHECK hold_on_setup FAIL n/a")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="final database")
parser.add_argument("--spef", required=True, help="sign-off extraction at the slow corner")
parser.add_argument("--views", required=True, help="folder of the SRAM Liberty views")
parser.add_argument("--paths", type=int, default=100, help="worst setup paths per mode")
parser.add_argument("--modes", default="func,mbist,shift")
parser.add_argument("--work", required=True, help="folder for the logs")
parser.add_argument("--out", help="text summary to write")
arguments = parser.parse_args()

for path in (arguments.db, arguments.spef, arguments.views):
    if not os.path.exists(path):
        fail(f"missing {path}")
os.makedirs(arguments.work, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_on_setup.tcl")

# time each mode in a session of its own
lines = []
counted = 0
for mode in arguments.modes.split(","):
    sdc = f"flow/sdc/chinook_{mode}.sdc"
    if not os.path.exists(sdc):
        fail(f"missing {sdc}")
    log = os.path.join(arguments.work, f"hold_on_setup_{mode}.log")
    environment = dict(os.environ, CHINOOK_DB=arguments.db, CHINOOK_SDC=sdc, CHINOOK_SPEF=arguments.spef,
                       CHINOOK_VIEWS=arguments.views, CHINOOK_PATHS=str(arguments.paths))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    print(f"hold_on_setup: timing {mode}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"{mode}: timed out")
    text = open(log).read()
    if result.returncode != 0 or "HOLD_ON_SETUP END" not in text:
        fail(f"{mode}: openroad ended without its report, see {log}")
    report = text[text.index("HOLD_ON_SETUP BEGIN"):text.index("HOLD_ON_SETUP END")]
    paths = []
    for block in report.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            fail(f"{mode}: unparsed path from {start} in {log}")
        data = block.split("data arrival time")[0]
        cells = []
        for line in data.splitlines():
            point = re.search(r"\s(\S+)/(\S+) \((sg13g2_\w+)\)\s*$", line)
            if point and point.group(2) in ("X", "Y", "Q") and (point.group(1).startswith("hold")
                                                             or point.group(3).startswith("sg13g2_dlygate")):
                cells.append(f"{point.group(1)}:{point.group(3)}")
        paths.append((float(slack.group(1)), start, end.group(1), cells))
    if not paths:
        fail(f"{mode}: no path in {log}")
    paths = sorted(paths)[:arguments.paths]
    with_cells = [path for path in paths if path[3]]
    total = sum(len(path[3]) for path in paths)
    counted += total
    worst = paths[0]
    lines.append(f"{mode}: {len(paths)} worst setup paths, slack {worst[0]:.3f} to {paths[-1][0]:.3f} ns; "
                 f"{len(with_cells)} carry delay cells, {total} in all")
    for slack, start, end, cells in with_cells[:5]:
        lines.append(f"  {slack:.3f} ns {start} -> {end}: {len(cells)} ({', '.join(cells[:6])})")

for line in lines:
    print(f"hold_on_setup: {line}")
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
# The count is a record for the review, not a limit.
print(f"CHECK hold_on_setup PASS {counted}")
