# Pad list from the final layout

import argparse
import os
import sys

NAME = "pad_list"
SIDES = ("west", "north", "east", "south")
MODES = ("func", "shift", "mbist")
COLUMNS = ("pad", "side", "instance", "cell", "net", "dir", "bond pad x, y (um)") + MODES
STATUS_BITS = ("MAP_ERROR", "HDR_ERROR", "LINE_CRC_ERROR", "MAP_CRC_ERROR", "REFUSED", "LINE_ORDER",
               "STAGGER_ERROR", "OFFSET_ERROR", "OVERRUN", "ENC_ERROR", "RX_OVERFLOW", "FAULT", "SHEET_ACTIVE")
BIST_SRAMS = ("u_align_ram0", "u_align_ram1", "u_map_ram0", "u_map_ram1", "u_map_ram2", "u_map_ram3", "u_resid_ram")
PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

HEADER = """\
Chinook-NCS pad list
====================

This list is generated from the final layout and must not be edited by hand. To write it again, run this from
the repository root, with the final ECO database as ``DB``::

   openroad -python -no_init -no_splash -exit flow/scripts/pad_list.py --db DB --out doc/pads.rst

With ``--check doc/pads.rst`` in place of ``--out`` the script compares this file with the layout and fails on
any difference.

Pad 1 is the lowest pad on the west side, next to the south-west corner. The count runs clockwise as seen from
above: up the west side, east along the north side, down the east side and west along the south side. Bond pad
centres are given from the lower left corner of the die. The columns ``func``, ``shift`` and ``mbist`` give what
each pin does in that mode (Chinook-NCS interface, sections Pins, Modes and Memory BIST).

.. list-table::
   :header-rows: 1

"""


def pin_functions():
    """Return each pin's function in func, shift and mbist, keyed by net name."""
    table = {
        "sys_clk": ("system clock, 117.5 MHz", "scan clock, 20 MHz", "system clock, 117.5 MHz"),
        "rx_clk": ("link clock, 100 MHz", "unused, ``sys_clk`` takes its place", "link clock, 100 MHz"),
        "rx_valid": ("packet word valid", "unused", "low, no packets"),
        "rst_n": ("reset, active low", "high", "high, reset before and after the test"),
        "fault_n": ("drive-chip fault, active low", "unused", "high"),
        "enc_a": ("encoder phase A", "unused", "unused"),
        "enc_b": ("encoder phase B", "unused", "unused"),
        "test_mode": ("low", "high", "low"),
        "scan_en": ("low", "high", "low"),
        "mbist_en": ("low", "low", "high, starts the test and holds the result"),
        "tx_clk": ("frame clock, ``sys_clk`` / 2 during a frame", "not observed", "low"),
        "VDD": ("core supply, 1.2 V",) * 3,
        "VSS": ("core ground",) * 3,
        "IOVDD": ("pad supply, 3.3 V",) * 3,
        "IOVSS": ("pad ground",) * 3,
    }

    # add the receiver bus
    for bit in range(16):
        scan = f"scan in, chain {bit}" if bit < 8 else "unused"
        table[f"rx_data[{bit}]"] = (f"packet word bit {bit}", scan, "unused")

    # add the fire bus
    for bit in range(24):
        if bit < len(STATUS_BITS):
            between = f"``STATUS[{bit}]`` (``{STATUS_BITS[bit]}``)"
        else:
            between = f"``line_cycles[{bit - 13}]``"
        function = f"beat bit {bit}, between frames {between}"
        scan = f"scan out, chain {bit}" if bit < 8 else "not observed"
        if bit == 0:
            bist = "BIST done"
        elif bit == 1:
            bist = "BIST fail, any SRAM"
        elif bit < 9:
            bist = f"BIST fail, ``{BIST_SRAMS[bit - 2]}``"
        else:
            bist = "low"
        table[f"fire_data[{bit}]"] = (function, scan, bist)

    # add the strobes
    for bit in range(8):
        table[f"phase_strobe[{bit}]"] = (f"strobe of phases {bit} and {bit + 8}", "not observed", "low")
    return table


def finish(passed, figure, limit="0"):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    # Leave without the interpreter's teardown, where SWIG reports leaks.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def cannot_run(reason):
    print(f"{NAME}: cannot run: {reason}")
    finish(False, "n/a")


def read_pads(db_path):
    """Return the pads of the database in ring order, each as a tuple of cell texts."""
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
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"{NAME}: read {db_path} (block {block.getName()}, die {die.dx() / dbu:.0f} x {die.dy() / dbu:.0f} um)")

    ports = {term.getName(): term for term in block.getBTerms()}
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PAD_TYPES:
            continue
        if not inst.isPlaced():
            cannot_run(f"pad {inst.getName()} is not placed")
        name = inst.getName()
        cell = master.getName()

        # take the net from the bond pad above the cell
        bond = block.findInst(f"IO_BOND_{name}")
        if bond is None:
            cannot_run(f"no bond pad IO_BOND_{name} over pad {name}")
        bond_nets = [term.getNet() for term in bond.getITerms() if term.getNet() is not None]
        if len(bond_nets) != 1:
            cannot_run(f"bond pad over {name} is on {len(bond_nets)} nets")
        net = bond_nets[0].getName()

        # confirm the net against the cell
        if cell in SUPPLY_CELLS:
            if SUPPLY_CELLS[cell] != net:
                cannot_run(f"supply pad {name} ({cell}) has its bond pad on {net}")
            direction = "ground" if bond_nets[0].getSigType() == "GROUND" else "power"
        else:
            pad_term = inst.findITerm("pad")
            if pad_term is None or pad_term.getNet() is None or pad_term.getNet().getName() != net:
                cannot_run(f"signal pad {name} has its pad pin off the bond pad's net {net}")
            if net not in ports:
                cannot_run(f"signal pad {name} is on {net}, which is no port")
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[net].getIoType()]

        # find the nearest die edge
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {
            "west": x - die.xMin(),
            "north": die.yMax() - y,
            "east": die.xMax() - x,
            "south": y - die.yMin(),
        }
        side = min(SIDES, key=lambda edge: distances[edge])

        # sort clockwise from the south-west corner
        along = {"west": y, "north": x, "east": -y, "south": -x}[side]
        bond_box = bond.getBBox()
        centre = (f"{(bond_box.xMin() + bond_box.xMax()) / 2 / dbu:.1f}, "
                  f"{(bond_box.yMin() + bond_box.yMax()) / 2 / dbu:.1f}")
        pads.append(((SIDES.index(side), along), side, name, cell, net, direction, centre))

    if not pads:
        cannot_run(f"{db_path} holds no pad cells")
    pads.sort()
    counts = ", ".join(f"{side} {sum(1 for pad in pads if pad[1] == side)}" for side in SIDES)
    print(f"{NAME}: {len(pads)} pads: {counts}")
    return [(str(number), *pad[1:]) for number, pad in enumerate(pads, start=1)]


def add_functions(pads):
    """Append each pad's function in every mode, and fail on a pin with none."""
    functions = pin_functions()
    rows = []
    for pad in pads:
        net = pad[4]
        if net not in functions:
            cannot_run(f"pin {net} of pad {pad[2]} has no entry in the function table")
        rows.append(pad + functions[net])
    listed = {pad[4] for pad in pads}
    absent = sorted(pin for pin in functions if pin not in listed)
    if absent:
        cannot_run(f"the layout has no pad for {', '.join(absent)}")
    return rows


def cell_text(column, value):
    if column in ("instance", "cell", "net"):
        return f"``{value}``"
    return value


def render(rows):
    lines = [HEADER]
    for row in [COLUMNS] + rows:
        header = row is COLUMNS
        for index, (column, value) in enumerate(zip(COLUMNS, row)):
            marker = "   * - " if index == 0 else "     - "
            lines.append(marker + (value if header else cell_text(column, value)) + "\n")
    return "".join(lines)


def parse_table(text, path):
    """Split a pad list into the text before its table and the table's rows."""
    start = text.find(".. list-table::")
    if start < 0:
        cannot_run(f"{path} has no list-table")
    head_end = text.find("\n\n", start)
    if head_end < 0:
        cannot_run(f"{path} has a list-table with no rows")
    head = text[:head_end + 2]
    rows = []
    first_line = text.count("\n", 0, head_end + 2) + 1
    for number, line in enumerate(text[head_end + 2:].split("\n"), start=first_line):
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):])
        elif line.strip() == "":
            continue
        else:
            cannot_run(f"{path} line {number} is not a table row: '{line}'")
    for row in rows:
        if len(row) != len(COLUMNS):
            cannot_run(f"{path} has a row of {len(row)} cells, not {len(COLUMNS)}: {row[0]}")
    return head, rows


def compare(path, expected_text):
    if not os.path.isfile(path):
        cannot_run(f"no pad list {path}")
    with open(path) as handle:
        found_text = handle.read()
    found_head, found_rows = parse_table(found_text, path)
    expected_head, expected_rows = parse_table(expected_text, "the layout's list")
    print(f"{NAME}: {path} lists {len(found_rows) - 1} pads, the layout has {len(expected_rows) - 1}")

    # compare the text above the table
    differences = 0
    if found_head != expected_head:
        differences += 1
        print(f"{NAME}: differs: the text above the table is not the generated text")

    # compare row by row
    for index in range(max(len(found_rows), len(expected_rows))):
        found = found_rows[index] if index < len(found_rows) else None
        expected = expected_rows[index] if index < len(expected_rows) else None
        if found == expected:
            continue
        differences += 1
        label = "header row" if index == 0 else f"pad {index}"
        if found is None:
            print(f"{NAME}: differs: {label} is missing from {path}: {' | '.join(expected)}")
        elif expected is None:
            print(f"{NAME}: differs: {label} of {path} is not in the layout: {' | '.join(found)}")
        else:
            for column, old, new in zip(COLUMNS, found, expected):
                if old != new:
                    print(f"{NAME}: differs: {label} {column}: file has {old}, layout has {new}")
    print(f"{NAME}: {differences} differences")
    finish(differences == 0, differences)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        cannot_run(message)


arguments = Arguments(description="Write or check the pad list of the final layout.")
arguments.add_argument("--db", required=True, help="final database (.odb)")
action = arguments.add_mutually_exclusive_group(required=True)
action.add_argument("--out", help="write the pad list to this file")
action.add_argument("--check", help="compare this pad list with the database")
options = arguments.parse_args(sys.argv[1:])

text = render(add_functions(read_pads(options.db)))
if options.check:
    compare(options.check, text)

# write the list
with open(options.out, "w") as handle:
    handle.write(text)
print(f"{NAME}: wrote {options.out}")
sys.stdout.flush()
os._exit(0)
