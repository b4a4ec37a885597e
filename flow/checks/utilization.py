# Core utilization
#
# Usage: openroad -python -no_init -no_splash -exit flow/checks/utilization.py DB LOW HIGH
# Example: ... utilization.py build/flow/results/ihp-sg13g2/chinook/base/3_place.odb 47 57
# Utilization is the area of the standard cells and macros over the core
# area, in percent. Filler and decap cells (sg13g2_fill_*, sg13g2_decap_*)
# are left out, as are pads. Exits 1 when the figure lies outside LOW..HIGH.

import os
import re
import sys

NAME = "utilization"
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    # Leave without the interpreter's teardown, where SWIG reports leaks.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def cannot_run(reason, limit="n/a"):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", limit)


if len(sys.argv) != 4:
    cannot_run("expected DB LOW HIGH")
db_path = sys.argv[1]
try:
    low = float(sys.argv[2])
    high = float(sys.argv[3])
except ValueError:
    cannot_run(f"range '{sys.argv[2]}' to '{sys.argv[3]}' is not numeric")
limit = f"{low:g}..{high:g}"
if low > high:
    cannot_run(f"empty range {limit}", limit)

# open the database
try:
    import odb
except ImportError:
    cannot_run("no odb module; run the script with openroad -python", limit)
if not os.path.isfile(db_path):
    cannot_run(f"no database {db_path}", limit)
db = odb.dbDatabase.create()
if odb.read_db(db, db_path) is None or db.getChip() is None:
    cannot_run(f"{db_path} holds no design", limit)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"{NAME}: read {db_path} (block {block.getName()})")

core = block.getCoreArea()
core_area = core.dx() / dbu * core.dy() / dbu
if core_area <= 0:
    cannot_run("the core area is empty", limit)

# sum cells and macros
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
left_out = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() / dbu * master.getHeight() / dbu
    if master.isBlock():
        macros += 1
        macro_area += area
    elif master.isCore() and not PHYSICAL.match(master.getName()):
        cells += 1
        cell_area += area
        if not inst.isPlaced():
            unplaced += 1
    else:
        left_out += 1

print(f"{NAME}: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um = {core_area:.0f} um2")
print(f"{NAME}: {cells} standard cells, {cell_area:.0f} um2")
print(f"{NAME}: {macros} macros, {macro_area:.0f} um2")
print(f"{NAME}: {left_out} other instances (pads, filler, decap) left out")
if unplaced:
    print(f"{NAME}: note: {unplaced} standard cells are not placed but counted")
if cells == 0:
    cannot_run("the database holds no standard cell", limit)

utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"{NAME}: utilization {utilization:.2f}% against {low:g} to {high:g}%")
result(low <= utilization <= high, f"{utilization:.2f}", limit)
