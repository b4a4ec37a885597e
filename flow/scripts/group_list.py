#!/usr/bin/env python3
# Register groups for clock gating

import argparse
import collections
import math
import os
import re
import sys

NAME = "group_list"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_COLUMNS = ["flop", "region", "hold", "enable", "holds_at", "loads"]
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
STD_LIB = f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TABLE_TITLE = "Register groups loading in fewer than half the cycles"

MINORITY = 0.5
SMALLEST = 16
CLUSTER = 32
READ_DATA_CLUSTER = 16
CONFIG_REGION = "u_core.u_clock_reset.u_config_gate.u_cell"
FREE_REGION = "u_core.u_clock_reset.u_free_gate.u_cell"
LEAF_PREFIXES = ("clkbuf_", "clkleaf_", "clkpad_")
DRIVER_CELL = "sg13g2_buf_8"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

# The flow clones a root gate when it splits a region's load, and the clone
# keeps the gate's name behind a prefix.
ROOT_GATE = re.compile(r"(?:^|_)u_core\.u_clock_reset\.u_[a-z]+_gate\.u_cell$")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(reason):
    say(f"FAIL: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def microwatts(watts):
    return f"{round(watts * 1e6, 1) + 0.0:.1f}"


def milliwatts(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def percent(fraction):
    return f"{100.0 * fraction:.1f}"


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"no {what} at {path}")
    if os.path.getsize(path) == 0:
        fail(f"the {what} at {path} is empty")


def register_key(flop):
    return re.sub(r"\$.*$", "", flop)


def register_base(flop):
    return re.sub(r"(\[\d+\])*\$.*$|\[\d+\]$", "", flop)


def read_header(handle, path, columns):
    header = handle.readline().rstrip("\n").split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)[:100]})")
    return header


def read_power(path, label):
    need_file(path, f"{label} instance table")
    rows = {}
    with open(path) as handle:
        header = read_header(handle, path, POWER_COLUMNS)
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            name, cell = plain(fields[index[0]]), fields[index[1]]
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"line {number} of {path} gives no power: {line.strip()[:100]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"line {number} of {path} does not add up: {line.strip()[:100]}")
            if name in rows:
                fail(f"{path} lists {name} twice")
            rows[name] = (cell, values[0], values[3])
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_holds(path):
    need_file(path, "hold table")
    flops = {}
    regions = {}
    with open(path) as handle:
        header = read_header(handle, path, HOLD_COLUMNS)
        index = [header.index(column) for column in HOLD_COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            flop, region, verdict, net, level, loads = (fields[position] for position in index)
            flop, net = plain(flop), plain(net)
            if not flop or not region or not verdict or flop in regions:
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            regions[flop] = region
            if verdict == "enable":
                try:
                    loads = float(loads)
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
                if not net or level not in ("0", "1") or not 0.0 <= loads <= 1.0:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
                flops[flop] = (region, net, loads)
            elif net or level or loads:
                fail(f"line {number} of {path} gives an enable to a flop held by '{verdict}'")
    if not flops:
        fail(f"{path} lists no flop on an enable net")
    return flops, regions


def read_netlist(path):
    """The netlist dump of power_table.py: masters, ports and instances."""
    need_file(path, "netlist dump")
    masters = {}
    instances = {}
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "M" and len(fields) >= 3:
                    pins = {}
                    for item in fields[3:]:
                        pin, direction, signal = item.rsplit(":", 2)
                        pins[pin] = (direction, signal)
                    masters[fields[1]] = {"type": fields[2], "pins": pins}
                elif fields[0] == "B" and len(fields) == 4:
                    pass
                elif fields[0] == "I" and len(fields) >= 3 and len(fields) % 2 == 1:
                    pins = dict(zip(fields[3::2], (plain(net) for net in fields[4::2])))
                    instances[plain(fields[1])] = (fields[2], pins)
                elif fields[0] == "END" and len(fields) == 2 and ended is None:
                    ended = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
    if ended is None or ended != len(instances):
        fail(f"the netlist dump in {path} is incomplete: {len(instances)} instances and "
             f"{'no END line' if ended is None else f'END {ended}'}")
    unknown = sorted(set(master for master, pins in instances.values() if master not in masters))
    if unknown:
        fail(f"{path} uses masters it does not describe, such as {unknown[0]}")
    return masters, instances


def read_liberty(path):
    """Cell kind, pins and functions from one Liberty file."""
    need_file(path, "Liberty")
    cells = {}
    cell = None
    pin = None
    depth = 0
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if match:
            group, name = match.groups()
            if group == "cell" and depth == 1:
                cell = {"kind": "logic", "pins": {}}
                cells[name] = cell
            elif group == "pin" and depth == 2 and cell is not None:
                pin = {"direction": None, "function": None}
                cell["pins"][name] = pin
            elif group in ("ff", "latch") and depth == 2 and cell is not None:
                cell["kind"] = group
        elif depth == 2 and cell is not None and stripped.startswith("clock_gating_integrated_cell"):
            cell["kind"] = "gate"
        elif depth == 3 and pin is not None:
            match = re.match(r"^(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match:
                pin[match.group(1)] = match.group(2).strip()
        depth += stripped.count("{") - stripped.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    if not cells:
        fail(f"no cell in {path}")
    return cells


def compile_function(function, inputs):
    """A Liberty function as a Python function on truth tables held in integers."""
    expression = re.sub(r"(\w+)'", r"!\1", function.replace(" ", ""))
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w~&|^()]+", expression):
        return None
    if not set(re.findall(r"[A-Za-z_]\w*", expression)) <= set(inputs):
        return None
    expression = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "NONE", expression))
    arguments = ", ".join(inputs + ["ALL", "NONE=0"])
    try:
        return eval(f"lambda {arguments}: ({expression}) & ALL")
    except SyntaxError:
        return None


def cell_kind(cell):
    """Register, gate, repeater or other logic, as power_table.py sorts them."""
    if cell["kind"] != "logic":
        return "register" if cell["kind"] in ("ff", "latch") else cell["kind"]
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]:
        return "logic"
    compiled = compile_function(outputs[0], inputs)
    if compiled is None:
        return "logic"
    value = compiled(0b10, ALL=0b11)
    return "repeater" if value in (0b10, 0b01) else "logic"


class Netlist:
    """One netlist dump with its nets indexed."""

    def __init__(self, path, liberty):
        self.path = path
        self.masters, self.instances = read_netlist(path)
        self.kinds = {}
        for master, info in self.masters.items():
            if info["type"] == "BLOCK":
                self.kinds[master] = "sram"
            elif info["type"] in PHYSICAL_TYPES or info["type"].startswith("PAD") or info["type"] == "COVER":
                self.kinds[master] = "physical"
            elif master in liberty:
                self.kinds[master] = cell_kind(liberty[master])
            else:
                self.kinds[master] = "logic"
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net].append((name, pin))
                elif self.kinds[master] != "physical":
                    self.sinks[net].append((name, pin))

    def direction(self, master, pin):
        return self.masters[master]["pins"].get(pin, ("", ""))[0]

    def kind(self, name):
        return self.kinds[self.instances[name][0]]

    def clock_net(self, name):
        master, pins = self.instances[name]
        nets = [net for pin, net in pins.items() if self.masters[master]["pins"].get(pin, ("", ""))[1] == "CLOCK"]
        return nets[0] if len(nets) == 1 else None

    def output(self, name):
        master, pins = self.instances[name]
        nets = [net for pin, net in pins.items() if self.direction(master, pin) == "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def single_input(self, name):
        master, pins = self.instances[name]
        nets = [net for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0][0] if len(found) == 1 else None

    def loads(self, name):
        return len(self.sinks.get(self.output(name), []))


parser = argparse.ArgumentParser(description="register groups for clock gating, predicted and measured savings")
mode = parser.add_mutually_exclusive_group(required=True)
mode.add_argument("--predict", action="store_true", help="list the groups and predict their savings")
mode.add_argument("--measure", action="store_true", help="compare the gated groups with a later power run")
parser.add_argument("--holds", default="build/power_table/record11/holds.tsv", help="hold table of power_table.py")
parser.add_argument("--netlist", default="build/power_table/record11/netlist.tsv",
                    help="netlist dump of power_table.py, same run as --holds")
parser.add_argument("--power", default="build/signoff/record11/power",
                    help="sign-off power folder of the same run, with instances.tsv")
parser.add_argument("--table", default="runs/power_release_1_1.rst",
                    help="power_table.py output whose register groups must all be found")
parser.add_argument("--after", help="sign-off power folder of the gated design (--measure)")
parser.add_argument("--after-netlist", help="netlist dump of the gated design (--measure)")
parser.add_argument("--liberty", default=STD_LIB)
parser.add_argument("--members", help="also write the flops of every listed group to this TSV")
parser.add_argument("--out", required=True, help="reStructuredText output")
arguments = parser.parse_args()
if arguments.measure and (not arguments.after or not arguments.after_netlist):
    fail("--measure needs --after DIR and --after-netlist FILE")

# read the inputs
say(f"Liberty {arguments.liberty}")
liberty = read_liberty(arguments.liberty)
say(f"hold table {arguments.holds}")
holds, region_of = read_holds(arguments.holds)
say(f"netlist {arguments.netlist}")
before = Netlist(arguments.netlist, liberty)
power_path = os.path.join(arguments.power, "instances.tsv")
say(f"power table {power_path}")
power = read_power(power_path, "print")
say(f"{len(holds)} flops on an enable net, {len(before.instances)} instances, {len(power)} power lines")

# check the inputs against each other
for name in list(holds) + [name for name in before.instances if before.kind(name) in ("register", "gate")]:
    if name not in before.instances:
        fail(f"the flop {name} of {arguments.holds} is not in {arguments.netlist}")
    if name not in power:
        fail(f"{name} is not in {power_path}")
    if power[name][0] != before.instances[name][0]:
        fail(f"{power_path} gives {name} the cell {power[name][0]}, the netlist {before.instances[name][0]}")
    if name in holds and before.kind(name) != "register":
        fail(f"{name} of {arguments.holds} is a {before.instances[name][0]}, no register")

# mark the clock network below the leaves
# Enable nets are traced up through repeaters, and this keeps the trace out
# of the clock tree, as in power_table.py.
clock_cells = set()
for name in before.instances:
    if before.kind(name) not in ("register", "sram", "gate"):
        continue
    net = before.clock_net(name)
    for _ in range(64):
        cell = before.driver(net) if net else None
        if cell is None or cell in clock_cells or before.kind(cell) != "repeater":
            break
        clock_cells.add(cell)
        net = before.single_input(cell)


def upstream(net):
    """The net above a chain of repeaters."""
    for _ in range(16):
        found = before.drivers.get(net, [])
        if len(found) != 1 or before.kind(found[0][0]) != "repeater" or found[0][0] in clock_cells:
            return net
        net = before.single_input(found[0][0])
    return net


# group the flops by enable net
groups = collections.defaultdict(list)
for flop, (region, net, loads) in holds.items():
    groups[(region, upstream(net))].append((flop, loads))
for (region, net), members in groups.items():
    spread = max(loads for flop, loads in members) - min(loads for flop, loads in members)
    if spread > 1e-4:
        fail(f"the flops enabled from {net} in {region} load in different shares of the cycles")
say(f"{len(groups)} groups on {len(set(net for flop, (region, net, loads) in holds.items()))} enable nets, "
    f"{sum(1 for members in groups.values() if members[0][1] < MINORITY)} loading in fewer than {MINORITY:.0%}")

# merge the groups that read alike
# This is the merge of power_table.py's group tables, so that each line of
# its table can be looked up here.
rows = []
for (region, net), members in groups.items():
    bases = tuple(sorted(set(register_base(flop) for flop, loads in members)))
    rows.append((members[0][1], region, net, len(members), bases))
merged = collections.OrderedDict()
for loads, region, net, count, bases in sorted(rows, key=lambda row: (row[0], row[1], row[2])):
    key = (region, bases, round(100.0 * loads, 1), loads < MINORITY)
    if key not in merged:
        merged[key] = {"loads": loads, "nets": [], "count": 0}
    merged[key]["nets"].append((loads, net))
    merged[key]["count"] += count


def shown_names(bases):
    return ", ".join(f"``{base}``" for base in bases[:2]) + (f" and {len(bases) - 2} more" if len(bases) > 2 else "")


# The hold table gives the loads to six places, so nets that tie there may
# come in another order than in power_table.py, and any of them may come first.
found_lines = []
for (region, bases, rounded, below_half), line in merged.items():
    if below_half:
        first = {net for loads, net in line["nets"] if loads <= line["loads"] + 1e-6}
        found_lines.append([(f"``{region}``", len(line["nets"]) - 1, str(line["count"]), shown_names(bases),
                             percent(line["loads"])), first, False])

# read the table of power_table.py
need_file(arguments.table, "power table")
say(f"register groups of {arguments.table}")
with open(arguments.table) as handle:
    text = handle.read().split("\n")
starts = [index for index, line in enumerate(text) if line.strip() == f".. list-table:: {TABLE_TITLE}"]
if len(starts) != 1:
    fail(f"{arguments.table} has {len(starts)} tables titled '{TABLE_TITLE}'")
cells = []
table_rows = []
for number in range(starts[0] + 1, len(text)):
    line = text[number]
    if line.startswith(".. ") or (line and not line.startswith(" ")):
        break
    if not line.strip() or re.match(r"^   :[\w-]+:", line):
        continue
    if line.startswith("   * - ") or line == "   * -":
        cells = [line[7:]]
        table_rows.append(cells)
    elif (line.startswith("     - ") or line == "     -") and cells:
        cells.append(line[7:])
    else:
        fail(f"unparsed line {number + 1} of {arguments.table}: {line.strip()[:100]}")
if len(table_rows) < 2:
    fail(f"the table '{TABLE_TITLE}' of {arguments.table} has no group")
if table_rows[0][:3] != ["region", "enable nets", "flip-flops"]:
    fail(f"the table '{TABLE_TITLE}' of {arguments.table} has the header {' '.join(table_rows[0])[:100]}")

# look up each of its lines
lost = []
for cells in table_rows[1:]:
    match = re.fullmatch(r"``([^`]+)``(?: and (\d+) more)?", cells[1]) if len(cells) == 7 else None
    if not match:
        fail(f"unparsed row of '{TABLE_TITLE}' in {arguments.table}: {' | '.join(cells)[:100]}")
    key = (cells[0], int(match.group(2) or 0), cells[2], cells[3], cells[5])
    for found in found_lines:
        if not found[2] and found[0] == key and match.group(1) in found[1]:
            found[2] = True
            break
    else:
        lost.append(" | ".join(cells[:4]))
if lost:
    fail(f"{len(lost)} groups of {arguments.table} are not found here, such as {lost[0]}")
extra = [found for found in found_lines if not found[2]]
if extra:
    fail(f"{len(extra)} groups found here are not in {arguments.table}, such as "
         f"{extra[0][0][0]} {sorted(extra[0][1])[0]} ({extra[0][0][2]} flops)")
say(f"every one of the {len(table_rows) - 1} groups of '{TABLE_TITLE}' is found")

# find the leaf of each flop
leaf_of = {}
odd_leaves = collections.Counter()
for flop in holds:
    leaf = before.driver(before.clock_net(flop) or "")
    if leaf is None:
        fail(f"the clock pin of {flop} has no single driver in {arguments.netlist}")
    if before.kind(leaf) != "repeater":
        fail(f"the clock of {flop} comes from {leaf}, which is no leaf buffer")
    if not leaf.startswith(LEAF_PREFIXES):
        odd_leaves[leaf] += 1
    if leaf not in power:
        fail(f"the leaf buffer {leaf} is not in {power_path}")
    leaf_of[flop] = leaf
if odd_leaves:
    say(f"note: {sum(odd_leaves.values())} flops hang on {len(odd_leaves)} repeaters not named "
        f"{', '.join(prefix + '*' for prefix in LEAF_PREFIXES)}, such as {sorted(odd_leaves)[0]}")

# price a group gate
root_gates = sorted(name for name in before.instances if before.kind(name) == "gate" and ROOT_GATE.search(name))
if not root_gates:
    fail(f"no root gate u_core.u_clock_reset.u_*_gate.u_cell in {arguments.netlist}")
gate_w = sum(power[name][2] for name in root_gates) / len(root_gates)
say(f"{len(root_gates)} root gates draw {microwatts(gate_w)} uW each on average")
references = []
for name in before.instances:
    if name.startswith(LEAF_PREFIXES) and before.instances[name][0] == DRIVER_CELL:
        served = set(region_of.get(sink, "") for sink, pin in before.sinks.get(before.output(name), []))
        if served == {FREE_REGION}:
            references.append(name)
if not references:
    fail(f"no {DRIVER_CELL} leaf buffer serves only flops of {FREE_REGION}")
driver_w = sum(power[name][2] for name in references) / len(references)
say(f"{len(references)} {DRIVER_CELL} leaf buffers of the free-running region draw {microwatts(driver_w)} uW "
    f"each on average")


def gates_for(members):
    clusters = collections.Counter()
    for flop, loads in members:
        base = register_base(flop)
        clusters[base if base.endswith(".dout") else ""] += 1
    return sum(math.ceil(count / (READ_DATA_CLUSTER if base else CLUSTER)) for base, count in clusters.items())


def before_power(members):
    flops_w = sum(power[flop][1] for flop, loads in members)
    on_leaf = collections.Counter(leaf_of[flop] for flop, loads in members)
    leaves_w = sum(power[leaf][2] * count / before.loads(leaf) for leaf, count in on_leaf.items())
    return flops_w, leaves_w


# predict the savings
entries = []
for (region, net), members in groups.items():
    loads = members[0][1]
    if loads >= MINORITY:
        continue
    flops_w, leaves_w = before_power(members)
    entry = {"region": region, "nets": [net], "members": members, "loads": loads, "flops_w": flops_w,
             "leaves_w": leaves_w, "reduction_w": (flops_w + leaves_w) * (1.0 - loads)}
    if len(members) >= SMALLEST:
        entry["gates"] = gates_for(members)
        entry["cost_w"] = entry["gates"] * (gate_w + loads * driver_w)
        entry["saving_w"] = entry["reduction_w"] - entry["cost_w"]
        if region == CONFIG_REGION:
            entry["decision"] = "not gated: config region"
        elif entry["saving_w"] <= 0.0:
            entry["decision"] = "not gated: saving not above cost"
        else:
            entry["decision"] = "gated"
    entries.append(entry)

# gather the small groups that read alike
# A line of power_table.py's table with 16 flops or more can hold several
# enable nets of fewer each, and those are listed together.
listed = [entry for entry in entries if len(entry["members"]) >= SMALLEST]
small = collections.OrderedDict()
for entry in entries:
    if len(entry["members"]) >= SMALLEST:
        continue
    bases = tuple(sorted(set(register_base(flop) for flop, loads in entry["members"])))
    key = (entry["region"], bases, round(100.0 * entry["loads"], 1))
    small.setdefault(key, []).append(entry)
unlisted = []
for (region, bases, rounded), parts in small.items():
    count = sum(len(part["members"]) for part in parts)
    if count < SMALLEST:
        unlisted += parts
        continue
    parts.sort(key=lambda part: (part["loads"], part["nets"][0]))
    listed.append({"region": region, "nets": [part["nets"][0] for part in parts],
                   "members": [member for part in parts for member in part["members"]],
                   "loads": parts[0]["loads"], "sizes": sorted(len(part["members"]) for part in parts),
                   "flops_w": sum(part["flops_w"] for part in parts),
                   "leaves_w": sum(part["leaves_w"] for part in parts),
                   "reduction_w": sum(part["reduction_w"] for part in parts),
                   "decision": "not gated: config region" if region == CONFIG_REGION else
                   f"not gated: fewer than {SMALLEST} flip-flops"})
gated = [entry for entry in listed if entry["decision"] == "gated"]
listed.sort(key=lambda entry: (entry["decision"] != "gated", entry["region"], -entry.get("saving_w", 0.0),
                               entry["nets"][0]))
say(f"{len(listed)} lines, {len(gated)} groups gated: {sum(len(entry['members']) for entry in gated)} flops, "
    f"{sum(entry['gates'] for entry in gated)} gates, "
    f"{milliwatts(sum(entry['saving_w'] for entry in gated))} mW predicted saving")

# write the members
if arguments.members:
    with open(arguments.members, "w") as handle:
        handle.write("region\tenable\tflop\tloads\tgates\tdecision\n")
        for entry in listed:
            for flop, loads in entry["members"]:
                handle.write(f"{entry['region']}\t{upstream(holds[flop][1])}\t{flop}\t{loads:.6f}\t"
                             f"{entry.get('gates', '')}\t{entry['decision']}\n")
    say(f"flops of the listed groups in {arguments.members}")

# measure the gated groups
if arguments.measure:
    after_path = os.path.join(arguments.after, "instances.tsv")
    say(f"gated power table {after_path}")
    after_power = read_power(after_path, "gated print")
    say(f"gated netlist {arguments.after_netlist}")
    after = Netlist(arguments.after_netlist, liberty)
    missing = [name for name in after.instances if name not in after_power]
    if missing:
        fail(f"{len(missing)} instances of {arguments.after_netlist} are not in {after_path}, such as {missing[0]}")
    by_key = collections.defaultdict(list)
    for name in after.instances:
        if after.kind(name) == "register":
            by_key[register_key(name)].append(name)
    below_cache = {}

    def pins_below(cell):
        """Register and SRAM clock pins in the clock tree below a cell."""
        if cell not in below_cache:
            found = set()
            for sink, pin in after.sinks.get(after.output(cell), []):
                if after.kind(sink) in ("repeater", "gate") and after.output(sink):
                    found |= pins_below(sink)
                else:
                    found.add(sink)
            below_cache[cell] = frozenset(found)
        return below_cache[cell]

    # The receiver FIFO's storage is packed since release 1.2 (rtl/async_fifo.sv,
    # 'logic [DEPTH-1:0][W-1:0] storage'), so synthesis names bit b of entry e
    # storage[e*W+b] where release 1.1 named it storage[e][b].
    fifo_rtl = "rtl/async_fifo.sv"
    need_file(fifo_rtl, "receiver FIFO RTL")
    packed = re.search(r"logic\s*\[DEPTH-1:0\]\s*\[(\d+):0\]\s*storage\s*;", open(fifo_rtl).read())
    if not packed:
        fail(f"{fifo_rtl} declares no packed 'storage' array, so the FIFO's bits cannot be matched")
    fifo_width = int(packed.group(1)) + 1

    # Two more registers of release 1.1 have other names in release 1.2's
    # synthesis, read from its netlist: the parser's assembly register takes
    # the name of the wider wire 'assembled = {in_word, assembly}', and
    # density1[2] holds gain[7] as density2[3] does, so the two are merged.
    renamed = {r"u_core\.u_packet_parser\.assembly\[(\d+)\]": r"u_core.u_packet_parser.assembled[\1]",
               r"u_core\.u_line_engine\.density1\[2\]": "u_core.u_line_engine.density2[3]"}

    def after_names(key):
        names = by_key.get(key, [])
        match = re.fullmatch(r"(u_core\.u_async_fifo\.storage)\[(\d+)\]\[(\d+)\]", key)
        if not names and match:
            names = by_key.get(f"{match.group(1)}[{int(match.group(2)) * fifo_width + int(match.group(3))}]", [])
        for pattern, replacement in renamed.items():
            if not names and re.fullmatch(pattern, key):
                names = by_key.get(re.sub(pattern, replacement, key), [])
        return names

    for entry in gated:
        flops = []
        for flop, loads in entry["members"]:
            names = after_names(register_key(flop))
            if len(names) != 1:
                fail(f"{len(names)} flops of {arguments.after_netlist} are named {register_key(flop)} "
                     f"(group {entry['nets'][0]} of {entry['region']})")
            # a merged register stands for both of its release 1.1 flops once
            if names[0] not in flops:
                flops.append(names[0])
        leaf_cells = set()
        gate_cells = set()
        for flop in flops:
            net = after.clock_net(flop)
            chain = []
            for _ in range(64):
                cell = after.driver(net) if net else None
                if cell is None or after.kind(cell) not in ("repeater", "gate"):
                    break
                chain.append(cell)
                if after.kind(cell) == "gate":
                    break
                net = after.single_input(cell)
            if not chain:
                fail(f"the clock pin of {flop} has no clock cell driving it in {arguments.after_netlist}")
            # count the gate's own driver with the gate
            if after.kind(chain[-1]) == "gate" and not ROOT_GATE.search(chain[-1]):
                gate_cells.update(chain[-2:])
                leaf_cells.update(chain[:-2])
            else:
                leaf_cells.add(chain[0])
        mine = set(flops)

        def shared(cells):
            return sum(after_power[cell][2] * len(pins_below(cell) & mine) / len(pins_below(cell)) for cell in cells)

        entry["after_flops_w"] = sum(after_power[flop][1] for flop in flops)
        entry["after_leaves_w"] = shared(leaf_cells)
        entry["after_gates_w"] = shared(gate_cells)
        entry["found_gates"] = sum(1 for cell in gate_cells if after.kind(cell) == "gate")
        entry["measured_w"] = entry["flops_w"] + entry["leaves_w"] - entry["after_flops_w"] \
            - entry["after_leaves_w"] - entry["after_gates_w"]
    odd = [entry for entry in gated if entry["found_gates"] != entry["gates"]]
    if odd:
        say(f"note: {len(odd)} gated groups have another number of group gates than predicted, such as "
            f"{odd[0]['nets'][0]} of {odd[0]['region']} ({odd[0]['found_gates']} for {odd[0]['gates']})")
    say(f"measured saving of the {len(gated)} gated groups: "
        f"{milliwatts(sum(entry['measured_w'] for entry in gated))} mW, "
        f"{sum(entry['found_gates'] for entry in gated)} group gates found")

# write the list
lines = [f".. Generated by flow/scripts/group_list.py --{'measure' if arguments.measure else 'predict'} from",
         f"   {arguments.holds}, {arguments.netlist},",
         f"   {power_path} and the table '{TABLE_TITLE}' of {arguments.table}"]
if arguments.measure:
    lines.append(f"   against {after_path} and {arguments.after_netlist}")
lines.append(f"   (Liberty {arguments.liberty}).")
lines.append("")


def table(title, header, body):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")


def region_name(region):
    match = re.search(r"\.(u_\w+_gate)\.u_cell$", region)
    return f"``{match.group(1) if match else region}``"


def nets_cell(entry):
    if len(entry["nets"]) == 1:
        return f"``{entry['nets'][0]}``"
    sizes = entry["sizes"]
    return (f"``{entry['nets'][0]}`` and {len(entry['nets']) - 1} more, {sizes[0]} to {sizes[-1]} flip-flops each"
            if sizes[0] != sizes[-1] else
            f"``{entry['nets'][0]}`` and {len(entry['nets']) - 1} more, {sizes[0]} flip-flops each")


def names_cell(entry):
    bases = sorted(set(register_base(flop) for flop, loads in entry["members"]))
    return ", ".join(f"``{base}``" for base in bases)


model = (f"A group is the set of flip-flops on one enable net, with the nets behind repeaters merged as in "
         f"``flow/scripts/power_table.py``, and its region is named by the root gate above it. "
         f"A gated flip-flop keeps its load fraction of its clock-pin (internal) power at print. "
         f"A leaf buffer keeps the same fraction of the power it spends on the group, which is its whole power "
         f"when every one of its loads is in the group and its share by loads otherwise. "
         f"A group takes one gate per {CLUSTER} flip-flops, or per {READ_DATA_CLUSTER} for SRAM read data "
         f"(registers named ``dout``, counted for each SRAM). "
         f"Each gate costs the mean print power of the {len(root_gates)} root gates of the same run "
         f"({microwatts(gate_w)} µW) and a ``{DRIVER_CELL}`` driver that switches in the group's load fraction of "
         f"the cycles. The driver is priced as the mean of the {len(references)} ``{DRIVER_CELL}`` leaf buffers of "
         f"the free-running region ({microwatts(driver_w)} µW), scaled by that fraction. "
         f"The saving is the reduction less the cost of the gates. "
         f"Note that the load fraction is taken against every print cycle. In a region whose root gate already "
         f"stops the clock part of the time (payload), a flop's clock-pin power counts only the cycles that pass, "
         f"so the saving predicted there is an upper bound.")
rule = (f"A group is gated when it has {SMALLEST} flip-flops or more, lies outside the config region and its "
        f"saving is above zero. The config region is left alone because its root gate passes the clock in only "
        f"0.2% of the cycles. A line with several enable nets holds groups of fewer than {SMALLEST} flip-flops "
        f"whose registers share their names, so none of them is gated.")

if not arguments.measure:
    lines += ["Register groups for clock gating", "=" * 32, "", model, "", rule, ""]
    body = []
    for entry in listed:
        has_gates = "gates" in entry
        body.append([region_name(entry["region"]), nets_cell(entry), len(entry["members"]), names_cell(entry),
                     percent(entry["loads"]), microwatts(entry["flops_w"]), microwatts(entry["leaves_w"]),
                     microwatts(entry["reduction_w"]), entry["gates"] if has_gates else "",
                     microwatts(entry["cost_w"]) if has_gates else "",
                     microwatts(entry["saving_w"]) if has_gates else "", entry["decision"]])
    table(f"Groups loading in fewer than half the cycles, {SMALLEST} flip-flops or more (µW at print)",
          ["region", "enable net", "flip-flops", "registers", "loads (% of cycles)", "clock pins", "leaf share",
           "reduction", "gates", "gate cost", "saving", "decision"], body)
    body = []
    decisions = ["gated", "not gated: config region", "not gated: saving not above cost",
                 f"not gated: fewer than {SMALLEST} flip-flops"]
    parts = [(decision, [entry for entry in listed if entry["decision"] == decision]) for decision in decisions]
    parts += [(f"not listed, fewer than {SMALLEST} flip-flops", [dict(entry, lines=0) for entry in unlisted]),
              ("total", listed + [dict(entry, lines=0) for entry in unlisted])]
    for decision, chosen in parts:
        priced = [sum(entry.get("gates", 0) for entry in chosen),
                  milliwatts(sum(entry.get("cost_w", 0.0) for entry in chosen)),
                  milliwatts(sum(entry.get("saving_w", 0.0) for entry in chosen))]
        body.append([decision, sum(entry.get("lines", 1) for entry in chosen),
                     sum(len(entry["nets"]) for entry in chosen), sum(len(entry["members"]) for entry in chosen),
                     priced[0] if decision != "total" else "",
                     milliwatts(sum(entry["flops_w"] for entry in chosen)),
                     milliwatts(sum(entry["leaves_w"] for entry in chosen)),
                     milliwatts(sum(entry["reduction_w"] for entry in chosen))]
                    + (priced[1:] if decision != "total" else ["", ""]))
    table("Totals (mW at print)", ["decision", "lines", "enable nets", "flip-flops", "gates", "clock pins",
                                   "leaf share", "reduction", "gate cost", "saving"], body)
    lines.append(f"The {len(gated)} gated groups hold {sum(len(entry['members']) for entry in gated)} flip-flops "
                 f"behind {sum(entry['gates'] for entry in gated)} gates, and their predicted saving is "
                 f"{milliwatts(sum(entry['saving_w'] for entry in gated))} mW at print.")
    lines.append("")
else:
    lines += ["Measured savings of the register group gates", "=" * 44, "",
              f"The gated groups of the prediction are looked up in the gated design by register name and bit, "
              f"since a gated flip-flop loses its ``$_DFFE_`` suffix. Their leaf buffers and group gates are traced "
              f"up from the flip-flops' clock pins, a group gate's own driver is counted with the gate, and a cell "
              f"that serves other registers too is counted by the group's share of its loads. "
              f"The measured saving is the power of the group's flip-flops and leaf buffers in "
              f"``{power_path}`` less the power of its flip-flops, leaf buffers and gates in ``{after_path}``.",
              "", model, ""]
    body = []
    for entry in gated:
        body.append([region_name(entry["region"]), nets_cell(entry), len(entry["members"]), entry["gates"],
                     entry["found_gates"], microwatts(entry["flops_w"] + entry["leaves_w"]),
                     microwatts(entry["after_flops_w"]), microwatts(entry["after_leaves_w"]),
                     microwatts(entry["after_gates_w"]), microwatts(entry["saving_w"]),
                     microwatts(entry["measured_w"])])
    body.append(["total", f"{len(gated)} groups", sum(len(entry["members"]) for entry in gated),
                 sum(entry["gates"] for entry in gated), sum(entry["found_gates"] for entry in gated),
                 microwatts(sum(entry["flops_w"] + entry["leaves_w"] for entry in gated)),
                 microwatts(sum(entry["after_flops_w"] for entry in gated)),
                 microwatts(sum(entry["after_leaves_w"] for entry in gated)),
                 microwatts(sum(entry["after_gates_w"] for entry in gated)),
                 microwatts(sum(entry["saving_w"] for entry in gated)),
                 microwatts(sum(entry["measured_w"] for entry in gated))])
    table("Gated groups, predicted and measured (µW at print)",
          ["region", "enable net", "flip-flops", "gates", "gates found", "before: flops and leaves",
           "after: flops", "after: leaves", "after: gates", "predicted saving", "measured saving"], body)
    lines.append(f"The {len(gated)} gated groups were predicted to save "
                 f"{milliwatts(sum(entry['saving_w'] for entry in gated))} mW and measure "
                 f"{milliwatts(sum(entry['measured_w'] for entry in gated))} mW.")
    lines.append("")

with open(arguments.out, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines))
say(f"wrote {arguments.out}")
say("PASS")
