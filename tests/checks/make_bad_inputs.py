#!/usr/bin/env python3
# Bad inputs for the layout checks

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SLOW_SPEF = "slow_1p08V_125C.spef"
LAYOUT_SPOILS = ("no_decap", "blocked_decap", "one_group", "no_flop", "small_core", "topmetal_wire")


def say(text):
    print(f"make_bad_inputs: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def origin(source):
    return f"{os.path.abspath(source)} {os.path.getmtime(source)}\n"


def fresh(target, source):
    """A copy is kept while the note beside it names the same source, unchanged."""
    note = target + ".from"
    if arguments.force or not os.path.exists(target) or not os.path.isfile(note):
        return False
    with open(note) as handle:
        return handle.read() == origin(source)


def note(target, source):
    with open(target + ".from", "w") as handle:
        handle.write(origin(source))


parser = argparse.ArgumentParser(description="spoiled copies of the final layout and sign-off output")
parser.add_argument("--results", default="build/flow/results/ihp-sg13g2/chinook/eco")
parser.add_argument("--signoff", default="build/signoff/chinook")
parser.add_argument("--out", default="build/checks/bad")
parser.add_argument("--force", action="store_true", help="make every copy again")
arguments = parser.parse_args()

database = os.path.join(arguments.results, "6_final.odb")
stream = os.path.join(arguments.results, "6_final.gds")
slow_spef = os.path.join(arguments.signoff, "parasitics", SLOW_SPEF)
report = os.path.join(arguments.signoff, "report.json")
instances = os.path.join(arguments.signoff, "power", "instances.tsv")
for path in (database, stream, slow_spef, report, instances):
    if not os.path.isfile(path):
        fail(f"no file {path}")
os.makedirs(arguments.out, exist_ok=True)

# spoil copies of the database
for spoil in LAYOUT_SPOILS:
    target = os.path.join(arguments.out, f"{spoil}.odb")
    if fresh(target, database):
        say(f"{target} is up to date")
        continue
    log = os.path.join(arguments.out, f"{spoil}.log")
    say(f"writing {target}, log {log}")
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                               os.path.join(ROOT, "tests", "checks", "spoil_layout.py"), database, target, spoil],
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(target):
        fail(f"the {spoil} copy failed, see {log}")
    note(target, database)

# add two wide TopMetal2 lines 3 um apart beside the die
target = os.path.join(arguments.out, "tm2_close.gds")
if fresh(target, stream):
    say(f"{target} is up to date")
else:
    try:
        import klayout.db as kdb
    except ImportError:
        fail("no klayout module; run the script with $PYTHON_EXE")
    say(f"writing {target}")
    layout = kdb.Layout()
    layout.read(stream)
    top = layout.top_cells()[0]
    die = top.dbbox()
    metal = layout.layer(134, 0)
    for left in (die.right + 50.0, die.right + 63.0):
        top.shapes(metal).insert(kdb.DBox(left, die.bottom + 100.0, left + 10.0, die.bottom + 300.0))
    layout.write(target)
    note(target, stream)

# cut the slow SPEF after its header and name map
folder = os.path.join(arguments.out, "parasitics_cut")
target = os.path.join(folder, SLOW_SPEF)
os.makedirs(folder, exist_ok=True)
if fresh(target, slow_spef):
    say(f"{target} is up to date")
else:
    say(f"writing {target}")
    with open(slow_spef) as source, open(target, "w") as handle:
        for number, line in enumerate(source):
            if number >= 2000:
                break
            handle.write(line)
    note(target, slow_spef)

# leave a parasitics folder empty
os.makedirs(os.path.join(arguments.out, "parasitics_empty"), exist_ok=True)

# copy the sign-off power output with one broken table line
folder = os.path.join(arguments.out, "signoff_broken")
target = os.path.join(folder, "power", "instances.tsv")
if fresh(target, instances):
    say(f"{target} is up to date")
else:
    say(f"writing {target}")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(report) as handle:
        json.load(handle)
    shutil.copy(report, os.path.join(folder, "report.json"))
    with open(instances) as source, open(target, "w") as handle:
        for number, line in enumerate(source):
            if number == 10:
                line = line.split("\t")[0] + "\tbroken\n"
            handle.write(line)
    note(target, instances)
say(f"bad inputs in {arguments.out}")
