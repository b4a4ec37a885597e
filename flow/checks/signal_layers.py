# Signal routing layers

import os
import sys

NAME = "signal_layers"
DEFAULT_DB = "build/flow/results/ihp-sg13g2/chinook/eco/6_final.odb"
TOP_LAYER = "Metal5"
SHOWN = 10


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    # Leave without the interpreter's teardown, where SWIG reports leaks.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def cannot_run(reason):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", 0)


arguments = sys.argv[1:]
if len(arguments) > 1:
    cannot_run("expected at most one argument, the database")
db_path = arguments[0] if arguments else DEFAULT_DB

# open the database
try:
    import odb
except ImportError:
    cannot_run("no odb module; run the script with openroad -python")
if not os.path.isfile(db_path):
    cannot_run(f"no database {db_path}")
db = odb.dbDatabase.create()
if odb.read_db(db, db_path) is None or db.getChip() is None:
    cannot_run(f"{db_path} holds no design")
block = db.getChip().getBlock()
print(f"{NAME}: read {db_path} (block {block.getName()})")

top = db.getTech().findLayer(TOP_LAYER)
if top is None:
    cannot_run(f"the technology has no layer {TOP_LAYER}")
top_number = top.getNumber()

# walk the routed wire of every signal net
# Pad pins reach TopMetal2, but they belong to the pad master and are never
# part of a net's wire, so only the wire and its vias are looked at.
decoder = odb.dbWireDecoder()
layer_steps = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.RECT)
signal_nets = 0
routed = 0
misses = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    signal_nets += 1
    high = {}
    wire = net.getWire()
    if wire is not None:
        routed += 1
        decoder.begin(wire)
        step = decoder.next()
        while step != decoder.END_DECODE:
            if step in (decoder.TECH_VIA, decoder.VIA):
                via = decoder.getTechVia() if step == decoder.TECH_VIA else decoder.getVia()
                layer = via.getTopLayer()
                if layer.getNumber() > top_number:
                    high[via.getName()] = high.get(via.getName(), 0) + 1
            elif step in layer_steps:
                layer = decoder.getLayer()
                if layer.getNumber() > top_number:
                    high[layer.getName()] = high.get(layer.getName(), 0) + 1
            step = decoder.next()

    # special wiring on a signal net counts too
    for special in net.getSWires():
        for box in special.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getTopLayer() if via is not None else None
            if layer is None or layer.getNumber() > top_number:
                label = layer.getName() if layer is not None else "unknown via"
                high[label] = high.get(label, 0) + 1
    if high:
        misses.append((net.getName(), high))

print(f"{NAME}: {signal_nets} signal nets, {routed} with a routed wire, top layer allowed {TOP_LAYER}")
if signal_nets == 0 or routed == 0:
    cannot_run("the database holds no routed signal net")
for name, high in misses[:SHOWN]:
    layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(high.items()))
    print(f"{NAME}: miss: {name}: {layers}")
if len(misses) > SHOWN:
    print(f"{NAME}: {len(misses) - SHOWN} more")
print(f"{NAME}: {len(misses)} signal nets with wire above {TOP_LAYER}")
result(not misses, len(misses), 0)
