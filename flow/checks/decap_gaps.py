# Decap gaps in the placement rows
#
# Usage: openroad -python -no_init -no_splash -exit flow/checks/decap_gaps.py [DB] [LIMIT_UM]
# DB defaults to build/flow/results/ihp-sg13g2/chinook/base/6_final.odb and
# LIMIT_UM to 5. A gap is a stretch of a row that holds no cell but filler
# (sg13g2_fill_*); empty space counts as filler, placement blockages are
# ignored, and only area without rows is out of reach. Exits 1 on a miss.

import bisect
import os
import re
import sys

NAME = "decap_gaps"
DEFAULT_DB = "build/flow/results/ihp-sg13g2/chinook/base/6_final.odb"
FILLER = re.compile(r"^sg13g2_fill_\d+$")
DECAP = re.compile(r"^sg13g2_decap_(4|8)$")


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    # Leave without the interpreter's teardown, where SWIG reports leaks.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def cannot_run(reason, limit):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", limit)


arguments = sys.argv[1:]
db_path = arguments[0] if len(arguments) > 0 else DEFAULT_DB
limit_text = arguments[1] if len(arguments) > 1 else "5.0"
try:
    limit = float(limit_text)
except ValueError:
    cannot_run(f"limit '{limit_text}' is not a number", limit_text)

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

rows = list(block.getRows())
if not rows:
    cannot_run("the database has no placement rows", limit)

# sort the instances into the rows they cover
row_edges = sorted({row.getBBox().yMin() for row in rows})
row_top = {row.getBBox().yMin(): row.getBBox().yMax() for row in rows}
occupants = {edge: [] for edge in row_edges}
counts = {"filler": 0, "decap": 0, "other": 0, "unplaced": 0}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not inst.isPlaced():
        counts["unplaced"] += 1
        continue
    if FILLER.match(master):
        kind = "filler"
    elif DECAP.match(master):
        kind = "decap"
    else:
        kind = "other"
    counts[kind] += 1
    if kind == "filler":
        continue
    box = inst.getBBox()
    first = max(0, bisect.bisect_right(row_edges, box.yMin()) - 1)
    for edge in row_edges[first:]:
        if edge >= box.yMax():
            break
        if row_top[edge] > box.yMin():
            occupants[edge].append((box.xMin(), box.xMax()))

# Only area without rows is out of reach. A placement blockage over rows
# bounds no gap, since decap can stand there.
blockages = len(list(block.getBlockages()))
print(f"{NAME}: {len(rows)} rows, {blockages} placement blockages, {counts['filler']} filler, {counts['decap']} decap, "
      f"{counts['other']} other placed instances, {counts['unplaced']} unplaced")
if counts["unplaced"]:
    print(f"{NAME}: note: unplaced instances are left out")
if counts["decap"] == 0:
    print(f"{NAME}: note: the database holds no sg13g2_decap_4 or sg13g2_decap_8")

# measure every gap between non-filler cells
widest = 0.0
widest_at = None
misses = []
for row in rows:
    box = row.getBBox()
    position = box.xMin()
    intervals = sorted(occupants[box.yMin()])
    intervals.append((box.xMax(), box.xMax()))
    for x0, x1 in intervals:
        gap_end = min(x0, box.xMax())
        if gap_end > position:
            width = (gap_end - position) / dbu
            if width > widest:
                widest = width
                widest_at = (row.getName(), position / dbu, gap_end / dbu, box.yMin() / dbu)
            if width > limit + 1e-9:
                misses.append((width, row.getName(), position / dbu, gap_end / dbu, box.yMin() / dbu))
        position = max(position, x1)
        if position >= box.xMax():
            break

if widest_at is not None:
    name, x0, x1, y = widest_at
    print(f"{NAME}: widest filler-only gap {widest:.2f} um in {name} from x {x0:.2f} to {x1:.2f} at y {y:.2f}")
misses.sort(reverse=True)
for width, name, x0, x1, y in misses[:20]:
    print(f"{NAME}: miss: {width:.2f} um in {name} from x {x0:.2f} to {x1:.2f} at y {y:.2f}")
if len(misses) > 20:
    print(f"{NAME}: {len(misses) - 20} more gaps over {limit} um")
print(f"{NAME}: {len(misses)} gaps over {limit} um")
result(not misses, f"{widest:.2f}", f"{limit:.2f}")
