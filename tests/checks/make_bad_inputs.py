#!/usr/bin/env python3
# Bad inputs for the layout checks
#
# Usage: python3 tests/checks/make_bad_inputs.py [--rebuild]
# Run it from the repository root. It lays out the ORFS gcd design with the
# project's spare and decap hooks (build/checks/gcd), runs the sign-off power
# check on it in a scratch project (build/checks/gcdproj), and derives from
# that layout one bad input or more for each check in build/checks/bad.
# tests/checks/run_bad_inputs.sh then runs every check on them.

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "checks", "gcd")
BUILD = os.path.join(ROOT, "build", "checks")
FLOW = os.path.join(BUILD, "gcd")
PROJECT = os.path.join(BUILD, "gcdproj")
BAD = os.path.join(BUILD, "bad")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = os.path.join(FLOW, "work", "results", "ihp-sg13g2", "gcd", "base")


def say(text):
    print(f"make_bad_inputs: {text}", flush=True)


def run(command, log, cwd=None):
    say(f"running {' '.join(command[:3])} ..., log {os.path.relpath(log, ROOT)}")
    with open(log, "w") as handle:
        done = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        say(f"failed, see {log}")
        sys.exit(1)


def openroad(name, script):
    path = os.path.join(BAD, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    run(["openroad", "-no_init", "-no_splash", "-exit", path], os.path.join(BAD, f"{name}.log"), cwd=ROOT)


parser = argparse.ArgumentParser(description="bad inputs for the layout checks")
parser.add_argument("--rebuild", action="store_true", help="lay out gcd and run sign-off again")
arguments = parser.parse_args()
os.makedirs(BAD, exist_ok=True)

# lay out gcd with the project's hooks
final = os.path.join(RESULTS, "6_final.odb")
if arguments.rebuild or not os.path.isfile(final):
    if os.path.isdir(FLOW):
        shutil.rmtree(FLOW)
    os.makedirs(FLOW)
    make = ["make", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG={HERE}/config.mk",
            f"WORK_HOME={FLOW}/work", f"CHINOOK_ROOT={ROOT}", f"GCD_SDC={HERE}/constraint.sdc",
            f"NUM_CORES={os.cpu_count() or 4}", "finish"]
    run(make, os.path.join(FLOW, "flow.log"))
say(f"gcd layout in {os.path.relpath(RESULTS, ROOT)}")

# set up the scratch sign-off project and run its power check
report = os.path.join(PROJECT, "build", "signoff", "gcd", "report.json")
if arguments.rebuild or not os.path.isfile(report):
    if os.path.isdir(PROJECT):
        shutil.rmtree(PROJECT)
    for folder in ("rtl", "tb", "flow", "signoff", "results"):
        os.makedirs(os.path.join(PROJECT, folder))

    # The source's header holds a comment that Verilator reads as a pragma.
    with open(f"{FLOW_HOME}/designs/src/gcd/gcd.v") as handle:
        source = handle.read().replace("// verilator-xinit: zeros", "// xinit: zeros")
    with open(os.path.join(PROJECT, "rtl", "gcd.v"), "w") as handle:
        handle.write(source)
    shutil.copy(os.path.join(HERE, "gcd_tb.sv"), os.path.join(PROJECT, "tb"))
    shutil.copy(os.path.join(HERE, "design.json"), PROJECT)
    shutil.copy(os.path.join(HERE, "constraint.sdc"), os.path.join(PROJECT, "flow", "gcd.sdc"))
    shutil.copy(os.path.join(HERE, "gcd.toml"), os.path.join(PROJECT, "signoff"))
    shutil.copy(os.path.join(HERE, "gcd.limits.toml"), os.path.join(PROJECT, "signoff"))
    for name in ("1_2_yosys.v", "6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"):
        shutil.copy(os.path.join(RESULTS, name), os.path.join(PROJECT, "results"))
    run(["signoff", "run", "signoff/gcd.toml", "--only", "bench,power"],
        os.path.join(PROJECT, "signoff.log"), cwd=PROJECT)
say(f"sign-off power output in {os.path.relpath(os.path.dirname(report), ROOT)}")

# decap gaps: take every decap out and fill the rows with filler alone
openroad("no_decap", f"""
read_db {final}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[string match sg13g2_decap_* [[$inst getMaster] getName]]}} {{
    odb::dbInst_destroy $inst
  }}
}}
remove_fillers
filler_placement {{sg13g2_fill_1 sg13g2_fill_2}}
write_db {BAD}/no_decap.odb
""")

# spare distance: keep one corner group only, and break a group's flop
openroad("one_group", f"""
read_db {final}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[string match spare_g* [$inst getName]] && ![string match spare_g00_* [$inst getName]]}} {{
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }}
}}
write_db {BAD}/one_group.odb
""")
openroad("no_flop", f"""
read_db {final}
odb::dbInst_destroy [[ord::get_db_block] findInst spare_g04_flop]
write_db {BAD}/no_flop.odb
""")

# TopMetal2: two wide lines 3 um apart, a wide and a narrow one 4 um apart,
# and two pairs that the rule allows
generator = os.path.join(BAD, "tm2_bad.py")
with open(generator, "w") as handle:
    handle.write(f"""import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
metal = layout.layer(134, 0)
for box in [(0, 0, 10, 100), (13, 0, 23, 100),
            (50, 0, 54, 100), (56.5, 0, 60.5, 100),
            (100, 0, 110, 100), (113, 0, 117, 40),
            (150, 0, 160, 100), (164, 20, 168, 80)]:
    top.shapes(metal).insert(kdb.DBox(*box))
layout.write("{BAD}/tm2_bad.gds")
""")
python = os.environ.get("PYTHON_EXE", "python3")
run([python, generator], os.path.join(BAD, "tm2_bad.log"))
say("done; run tests/checks/run_bad_inputs.sh")
