# Spoiled copies of the final database

import os
import re
import sys

import odb

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_")


def say(text):
    print(f"spoil_layout: {text}", flush=True)


def remove(insts):
    for inst in insts:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    return len(insts)


def no_decap(block):
    count = remove([inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")])
    say(f"removed {count} decap cells")


def blocked_decap(block):
    # block the channel east of the westmost SRAM and take out its decap
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    sram = min(srams, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    box = sram.getBBox()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = box.xMax() + 10 * dbu, box.yMin(), box.xMax() + 70 * dbu, box.yMax()
    odb.dbBlockage_create(block, x0, y0, x1, y1)
    inside = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")
              and inst.getBBox().xMin() >= x0 and inst.getBBox().xMax() <= x1
              and inst.getBBox().yMin() >= y0 and inst.getBBox().yMax() <= y1]
    count = remove(inside)
    say(f"blocked {(x1 - x0) / dbu:.0f} x {(y1 - y0) / dbu:.0f} um east of {sram.getName()} "
        f"and removed its {count} decap cells")


def spare_groups(block):
    return sorted({SPARE.match(inst.getName()).group(1) for inst in block.getInsts() if SPARE.match(inst.getName())})


def one_group(block):
    groups = spare_groups(block)
    kept = groups[0]
    count = remove([inst for inst in block.getInsts()
                    if SPARE.match(inst.getName()) and SPARE.match(inst.getName()).group(1) != kept])
    say(f"removed {count} cells of {len(groups) - 1} spare groups, kept group {kept}")


def no_flop(block):
    group = spare_groups(block)[-1]
    flops = [inst for inst in block.getInsts()
             if inst.getName().startswith(f"spare_{group}_") and inst.getMaster().getName().startswith("sg13g2_sdf")]
    remove(flops)
    say(f"removed the scan flop of spare group {group}")


def small_core(block):
    core = block.getCoreArea()
    half = odb.Rect(core.xMin(), core.yMin(), core.xMin() + core.dx() // 2, core.yMax())
    block.setCoreArea(half)
    say(f"core area cut to its left half, {half.dx() / 1000:.1f} x {half.dy() / 1000:.1f} um")


def topmetal_wire(block):
    # add a 20 um TopMetal1 segment at the first point of the first routed signal net
    net = next(net for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    step = decoder.next()
    while step not in (decoder.POINT, decoder.END_DECODE):
        step = decoder.next()
    x, y = decoder.getPoint()
    dbu = block.getDbUnitsPerMicron()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(block.getDb().getTech().findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 20 * dbu, y)
    encoder.end()
    say(f"net {net.getName()} has a TopMetal1 segment at ({x / dbu:.2f}, {y / dbu:.2f})")


SPOILS = {"no_decap": no_decap, "blocked_decap": blocked_decap, "one_group": one_group, "no_flop": no_flop, "small_core": small_core,
          "topmetal_wire": topmetal_wire}

if len(sys.argv) != 4 or sys.argv[3] not in SPOILS:
    say(f"usage: spoil_layout.py SOURCE.odb TARGET.odb {'|'.join(SPOILS)}")
    sys.exit(2)
source, target, spoil = sys.argv[1:]

db = odb.dbDatabase.create()
if odb.read_db(db, source) is None or db.getChip() is None:
    say(f"{source} holds no design")
    sys.exit(1)
SPOILS[spoil](db.getChip().getBlock())
odb.write_db(db, target)
say(f"wrote {target}")

# Leave without the interpreter's teardown, where SWIG reports leaks.
os._exit(0)
