# Bad inputs for the fill
#
# Usage: $PYTHON_EXE tests/checks/make_fill_inputs.py
# Run it from the repository root. It writes a small chip with a pad ring
# (chip.gds), the same chip without the ring (no_ring.gds) and the kit's
# layer map without Activ.filler (no_filler.lyp) into build/fill_dev/bad.
# tests/checks/fill_bad_inputs.sh then runs the fill on them.

import os
import re
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BAD = os.path.join(ROOT, "build", "fill_dev", "bad")
KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                       "tech", "sg13g2.lyp")
SIDE = 1000.0


def say(text):
    print(f"make_fill_inputs: {text}", flush=True)


def chip(with_ring):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")

    def box(cell, number, x1, y1, x2, y2):
        cell.shapes(layout.layer(*number)).insert(db.DBox(x1, y1, x2, y2))

    # seal ring and chip boundary
    seal = layout.create_cell("sealring")
    box(seal, (39, 4), 0, 0, SIDE, SIDE)
    for x1, y1, x2, y2 in [(20, 20, 980, 25), (20, 975, 980, 980), (20, 20, 25, 980), (975, 20, 980, 980)]:
        box(seal, (39, 0), x1, y1, x2, y2)
    top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

    # pad ring of filler cells, 100 um deep
    if with_ring:
        pad = layout.create_cell("sg13g2_Filler200")
        box(pad, (8, 0), 0, 0, 100, 100)
        box(pad, (31, 0), 10, 10, 90, 90)
        for step in range(8):
            for x, y in [(100 + step * 100, 100), (100 + step * 100, 800), (100, 100 + step * 100),
                         (800, 100 + step * 100)]:
                top.insert(db.CellInstArray(pad.cell_index(), db.Trans(db.Point(int(x * 1000), int(y * 1000)))))

    # rows of a small cell with wells, devices and wires
    cell = layout.create_cell("cell")
    box(cell, (31, 0), 0, 1.9, 4.8, 3.78)
    box(cell, (1, 0), 0.5, 0.5, 4.3, 1.4)
    box(cell, (5, 0), 1.0, 0.3, 1.2, 3.5)
    box(cell, (6, 0), 2.0, 0.8, 2.16, 0.96)
    box(cell, (8, 0), 0, 0, 4.8, 0.3)
    box(cell, (10, 0), 2.0, 0, 2.2, 3.78)
    for row in range(80):
        for column in range(30):
            x, y = 300 + column * 10, 300 + row * 5
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(int(x * 1000), int(y * 1000)))))
    for number in [(30, 0), (50, 0), (67, 0)]:
        for track in range(100):
            box(top, number, 260, 260 + track * 4.8, 740, 260.2 + track * 4.8)
    return layout


def main():
    os.makedirs(BAD, exist_ok=True)
    chip(True).write(os.path.join(BAD, "chip.gds"))
    say("chip.gds: 1 mm chip with a pad ring, too sparse for the density limits")
    chip(False).write(os.path.join(BAD, "no_ring.gds"))
    say("no_ring.gds: the same chip without its pad ring")
    if not os.path.isfile(KIT_MAP):
        say(f"the kit's layer map {KIT_MAP} is missing")
        sys.exit(1)
    with open(KIT_MAP) as handle:
        text = handle.read()
    cut, count = re.subn(r"<properties>(?:(?!</properties>).)*?<name>Activ\.filler</name>.*?</properties>", "",
                         text, flags=re.S)
    if count != 1:
        say(f"expected one Activ.filler entry in {KIT_MAP}, found {count}")
        sys.exit(1)
    with open(os.path.join(BAD, "no_filler.lyp"), "w") as handle:
        handle.write(cut)
    say("no_filler.lyp: the kit's layer map without Activ.filler")


if __name__ == "__main__":
    main()
