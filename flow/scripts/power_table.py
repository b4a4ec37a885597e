#!/usr/bin/env python3
# Clock and power by region

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

NAME = "power_table"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
STD_LIB = f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# Every figure is summed from the same instance table, so the sums may
# differ by rounding alone.
AGREEMENT_MW = 0.001
MINORITY = 0.5
CONE_LEVELS = 4
CONE_LEAVES = 14

# Split buffers are told apart by the name the clock ECO gives them, because
# in the tree they look like the tree builder's own leaf buffers.
SPLIT_PREFIX = "clksplit_"

CLASSES = [
    ("root gates", "integrated clock gate (Liberty ``clock_gating_integrated_cell``) on the clock network"),
    ("balance buffers", "repeater ahead of the root gates whose fanout reaches the gates of one region only"),
    ("clock buffers above leaf", "repeater on the clock network that drives no register clock pin, "
                                 "including the trunk shared by several regions"),
    ("leaf buffers", "repeater on the clock network that drives a register or SRAM clock pin"),
    ("split buffers", "repeater on the clock network named ``clksplit_*`` by the clock ECO"),
    ("dummy loads", "repeater on the clock network whose output drives nothing"),
    ("clock muxes", "2:1 mux with a data input on the clock network"),
    ("register clock pins", "internal power of the flip-flops and latches (Liberty ``ff`` or ``latch`` group)"),
    ("register outputs", "switching and leakage power of the same flip-flops and latches"),
    ("enable muxes", "2:1 mux that drives a flip-flop's D and takes that flip-flop's Q back on one input"),
    ("data logic", "every other cell with a signal output, tie cells and hold buffers included"),
    ("SRAMs", "LEF class BLOCK"),
    ("pads", "LEF class PAD or COVER (pad cells, pad fillers, corners and bond pads)"),
    ("fill, decap and antenna", "LEF class CORE SPACER or CORE ANTENNACELL"),
]
CLOCK_CLASSES = ["root gates", "balance buffers", "clock buffers above leaf", "leaf buffers", "split buffers",
                 "dummy loads", "clock muxes"]
REGISTER_CLASSES = ["register clock pins", "register outputs"]

# This part runs under openroad -python, the only interpreter with odb.
DUMP = r"""
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    masters = [master for library in database.getLibs() for master in library.getMasters()]
    for master in masters:
        pins = [f"{term.getName()}:{term.getIoType()}:{term.getSigType()}" for term in master.getMTerms()
                if term.getSigType() not in ("POWER", "GROUND")]
        out.write("\t".join(["M", master.getName(), master.getType()] + pins) + "\n")
    for port in block.getBTerms():
        net = port.getNet()
        out.write(f"B\t{port.getName()}\t{port.getIoType()}\t{net.getName() if net else ''}\n")
    count = 0
    for inst in block.getInsts():
        fields = ["I", inst.getName(), inst.getMaster().getName()]
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            fields += [term.getMTerm().getName(), net.getName()]
        out.write("\t".join(fields) + "\n")
        count += 1
    out.write(f"END\t{count}\n")
"""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(reason):
    say(f"FAIL: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(fraction):
    return "n/a" if fraction is None else f"{100.0 * fraction:.1f}"


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    if os.path.getsize(path) == 0:
        fail(f"the {what} at {path} is empty")


def read_liberty(path):
    """Cell kind, pins and functions from one Liberty file."""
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
                pin = {"direction": None, "function": None, "clock": False}
                cell["pins"][name] = pin
            elif group in ("ff", "latch") and depth == 2 and cell is not None:
                cell["kind"] = group
        elif depth == 2 and cell is not None and stripped.startswith("clock_gating_integrated_cell"):
            cell["kind"] = "gate"
        elif depth == 3 and pin is not None:
            match = re.match(r"^(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match:
                key, value = match.groups()
                pin[key] = (value == "true") if key == "clock" else value.strip()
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


def patterns(count):
    """Truth tables of count free variables over 2**count rows."""
    size = 1 << count
    result = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        width = 2 * block
        while width < size:
            pattern |= pattern << width
            width *= 2
        result.append(pattern)
    return result, (1 << size) - 1


def truth(function, inputs):
    """Truth table of a Liberty function as a list, or None."""
    compiled = compile_function(function, inputs)
    if compiled is None:
        return None
    variables, mask = patterns(len(inputs))
    value = compiled(*variables, ALL=mask)
    return [(value >> row) & 1 for row in range(1 << len(inputs))]


def logic_role(cell):
    """Tell repeaters and 2:1 muxes from the rest of the logic."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(outputs) != 1 or outputs[0] is None or not inputs or len(inputs) > 6:
        return "logic", None
    table = truth(outputs[0], inputs)
    if table is None:
        return "logic", None
    rows = range(2 ** len(inputs))
    if len(inputs) == 1 and table in ([0, 1], [1, 0]):
        return "repeater", None
    if len(inputs) == 3:
        for select in inputs:
            low, high = [name for name in inputs if name != select]
            for low, high in ((low, high), (high, low)):
                bit = {name: inputs.index(name) for name in inputs}
                if all(table[row] == (row >> bit[high] & 1 if row >> bit[select] & 1 else row >> bit[low] & 1)
                       for row in rows):
                    return "mux", {"select": select, "low": low, "high": high}
    return "logic", None


def read_power(path, label):
    """One power table, every line checked."""
    need_file(path, f"{label} instance table")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            fail(f"{path} has the header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"line {number} of {path} gives no power: {line.strip()[:100]}")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path} lists {name} twice")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"line {number} of {path} does not add up: {line.strip()[:100]}")
            rows[name] = (fields[1], values[0], values[1], values[2], values[3])
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    need_file(path, "activity annotation")
    activity = {}
    applied = False
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                match = pattern.match(line)
                if not match:
                    fail(f"unparsed line {number} of {path}: {line[:100]}")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {line[:100]}")
            elif "set_power_pin_activity" in line:
                applied = True
    if not activity:
        fail(f"{path} sets no activity")
    if not applied:
        fail(f"{path} never applies its activities to the pins")
    return activity


def read_clock_sources(path):
    """Ports and pins on which the SDC defines its clocks."""
    need_file(path, "SDC")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    sources = []
    for line in text.splitlines():
        words = line.strip()
        if not re.match(r"^create_(generated_)?clock\b", words):
            continue
        words = re.sub(r"-(source|master_clock)\s+\[[^\]]*\]", "", words)
        name = re.search(r"-name\s+(\S+)", words)
        target = re.search(r"\[get_(ports|pins)\s+\{?([^}\]]+)\}?\]", words)
        if not name or not target:
            fail(f"unparsed clock definition in {path}: {line.strip()[:100]}")
        for item in target.group(2).split():
            sources.append((name.group(1), target.group(1), plain(item)))
    if not sources:
        fail(f"{path} defines no clock")
    return sources


def dump_netlist(db_path, work):
    script = os.path.join(work, "dump_netlist.py")
    table = os.path.join(work, "netlist.tsv")
    with open(script, "w") as handle:
        handle.write(DUMP)
    log = os.path.join(work, "dump_netlist.log")
    with open(log, "w") as handle:
        try:
            done = subprocess.run(["openroad", "-threads", "1", "-python", "-no_init", "-no_splash", "-exit", script,
                                   os.path.abspath(db_path), table], stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=600)
        except FileNotFoundError:
            fail("no openroad on PATH")
        except subprocess.TimeoutExpired:
            fail(f"the netlist dump ran out of time, see {log}")
    if done.returncode != 0 or not os.path.isfile(table):
        fail(f"the netlist dump failed, see {log}")
    masters = {}
    ports = {}
    instances = {}
    ended = None
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "M":
                pins = {}
                for item in fields[3:]:
                    pin, direction, signal = item.rsplit(":", 2)
                    pins[pin] = (direction, signal)
                masters[fields[1]] = {"type": fields[2], "pins": pins}
            elif fields[0] == "B":
                ports[plain(fields[1])] = (fields[2], plain(fields[3]))
            elif fields[0] == "I":
                pins = dict(zip(fields[3::2], (plain(net) for net in fields[4::2])))
                instances[plain(fields[1])] = (fields[2], pins)
            elif fields[0] == "END":
                ended = int(fields[1])
    if ended is None or ended != len(instances):
        fail(f"the netlist dump in {table} is incomplete")
    return masters, ports, instances


parser = argparse.ArgumentParser(description="clock and power breakdown by root-gate region and class")
parser.add_argument("--signoff", default="build/signoff/chinook", help="sign-off output with a power run")
parser.add_argument("--db", help="final database, by default the one sign-off read")
parser.add_argument("--print", dest="print_table", help="print window instance table")
parser.add_argument("--idle", default="build/checks/idle_power/idle.tsv", help="idle window instance table")
parser.add_argument("--activity", help="activity annotation of the print window")
parser.add_argument("--report", help="sign-off report.json")
parser.add_argument("--sdc", help="SDC with the clock definitions")
parser.add_argument("--liberty", default=STD_LIB)
parser.add_argument("--work", default="build/checks/power_table")
parser.add_argument("--out", required=True, help="reStructuredText output")
arguments = parser.parse_args()

signoff = arguments.signoff
db_path = arguments.db or os.path.join(signoff, "layout/final.odb")
print_path = arguments.print_table or os.path.join(signoff, "power/instances.tsv")
activity_path = arguments.activity or os.path.join(signoff, "activity/activity.tcl")
report_path = arguments.report or os.path.join(signoff, "report.json")
sdc_path = arguments.sdc or os.path.join(signoff, "power/mode.sdc")
for path, what in ((db_path, "database"), (report_path, "sign-off report"), (arguments.liberty, "Liberty")):
    need_file(path, what)
os.makedirs(arguments.work, exist_ok=True)

# read the sign-off figures
with open(report_path) as handle:
    try:
        report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{report_path} does not parse: {error}")
power_check = report.get("checks", {}).get("power")
if not power_check:
    fail(f"{report_path} has no power check")
figures = {}
for key in ("power_mw", "clock_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
    value = power_check.get("figures", {}).get(key, {}).get("value")
    if not isinstance(value, (int, float)):
        fail(f"{report_path} gives no figure {key} in its power check")
    figures[key] = float(value)
say(f"sign-off: power_mw {figures['power_mw']:.4f}, clock_power_mw {figures['clock_power_mw']:.4f}, "
    f"macro_power_mw {figures['macro_power_mw']:.4f}, pad_power_mw {figures['pad_power_mw']:.4f}")

# read the inputs
say(f"Liberty {arguments.liberty}")
liberty = read_liberty(arguments.liberty)
say(f"print table {print_path}")
print_rows = read_power(print_path, "print")
say(f"idle table {arguments.idle}")
idle_rows = read_power(arguments.idle, "idle")
say(f"activity {activity_path}")
activity = read_activity(activity_path)
say(f"SDC {sdc_path}")
clock_sources = read_clock_sources(sdc_path)
say(f"database {db_path}, dumped through OpenROAD into {arguments.work}")
masters, ports, instances = dump_netlist(db_path, arguments.work)
say(f"{len(instances)} instances, {len(masters)} masters, {len(ports)} ports, "
    f"{len(print_rows)} and {len(idle_rows)} lines in the power tables, {len(activity)} activities")

# match the tables to the database
for rows, label in ((print_rows, "print"), (idle_rows, "idle")):
    missing = [name for name in instances if name not in rows]
    extra = [name for name in rows if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the database are missing from the {label} table, such as {missing[0]}")
    if extra:
        fail(f"the {label} table lists {len(extra)} instances that the database lacks, such as {extra[0]}")
    changed = [name for name in instances if rows[name][0] != instances[name][0]]
    if changed:
        fail(f"the {label} table gives {len(changed)} instances another cell, such as {changed[0]}")

# sort the masters into kinds
kinds = {}
muxes = {}
functions = {}
for master in sorted(set(master for master, pins in instances.values())):
    lef = masters[master]["type"]
    if lef == "BLOCK":
        kinds[master] = "sram"
    elif lef.startswith("PAD") or lef == "COVER":
        kinds[master] = "pad"
    elif lef in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP"):
        kinds[master] = "physical"
    elif master in liberty:
        cell = liberty[master]
        if cell["kind"] in ("ff", "latch"):
            kinds[master] = "register"
        elif cell["kind"] == "gate":
            kinds[master] = "gate"
        else:
            role, detail = logic_role(cell)
            kinds[master] = role
            if detail:
                muxes[master] = detail
            inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
            results = [(pin, info["function"]) for pin, info in cell["pins"].items()
                       if info["direction"] == "output"]
            if len(results) == 1 and results[0][1] and len(inputs) <= 6:
                compiled = compile_function(results[0][1], inputs)
                if compiled:
                    functions[master] = (results[0][0], inputs, compiled)
    else:
        kinds[master] = None
unknown = sorted(master for master, kind in kinds.items() if kind is None)
if unknown:
    fail(f"no kind for the masters {', '.join(unknown[:5])}: not in {arguments.liberty} and no SRAM, pad or filler")


def is_clock_pin(master, pin):
    cell = liberty.get(master)
    if cell and pin in cell["pins"]:
        return cell["pins"][pin]["clock"]
    return masters[master]["pins"].get(pin, ("", ""))[1] == "CLOCK"


def direction(master, pin):
    return masters[master]["pins"].get(pin, ("", ""))[0]


# index the nets
drivers = collections.defaultdict(list)
sinks = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if direction(master, pin) == "OUTPUT":
            drivers[net].append((name, pin))
        else:
            sinks[net].append((name, pin))


def outputs(name):
    master, pins = instances[name]
    return [net for pin, net in pins.items() if direction(master, pin) == "OUTPUT"]


# find the clock roots
roots = []
for clock, kind, item in clock_sources:
    if kind == "ports":
        if item not in ports:
            fail(f"the SDC clock {clock} is on a port {item} that the database lacks")
        net = ports[item][1]
    else:
        owner, _, pin = item.rpartition("/")
        if owner not in instances or pin not in instances[owner][1]:
            fail(f"the SDC clock {clock} is on a pin {item} that the database lacks")
        net = instances[owner][1][pin]
    roots.append((clock, kind, item, net))
say("clock sources " + ", ".join(f"{clock} on {item}" for clock, kind, item, net in roots))

# trace the clock network
# A net belongs to the head (root gate or clock mux) above it, or to the
# trunk of its clock when no head lies between.
net_owner = {}
cell_owner = {}
heads = {}
leaves = collections.defaultdict(list)
into_logic = []
queue = collections.deque()
for clock, kind, item, net in roots:
    if kind == "pins":
        owner = item.rpartition("/")[0]
        cell_owner.setdefault(owner, ("trunk", clock))
    queue.append((net, ("trunk", clock)))
while queue:
    net, owner = queue.popleft()
    if net in net_owner:
        if net_owner[net][0] == "trunk" and owner[0] == "trunk" and owner != net_owner[net]:
            net_owner[net] = ("trunk", "shared")
        elif owner != net_owner[net]:
            fail(f"the clock net {net} lies below both {net_owner[net][1]} and {owner[1]}")
        continue
    net_owner[net] = owner
    for name, pin in sinks.get(net, []):
        master = instances[name][0]
        kind = kinds[master]
        if kind == "physical":
            continue
        if kind == "pad":
            # cross an input pad to its core side
            for out in outputs(name):
                queue.append((out, owner))
            continue
        if kind in ("register", "sram"):
            if kind == "sram" or is_clock_pin(master, pin):
                leaves[net].append(name)
            else:
                into_logic.append(f"{name}/{pin}")
            continue
        if kind == "gate":
            if not is_clock_pin(master, pin):
                into_logic.append(f"{name}/{pin}")
                continue
            heads[name] = "gate"
            cell_owner[name] = ("head", name)
            for out in outputs(name):
                queue.append((out, ("head", name)))
            continue
        if kind == "mux" and pin != muxes[master]["select"]:
            heads[name] = "mux"
            cell_owner[name] = ("head", name)
            for out in outputs(name):
                queue.append((out, ("head", name)))
            continue
        if kind == "repeater":
            if name not in cell_owner:
                cell_owner[name] = owner
            for out in outputs(name):
                queue.append((out, owner))
            continue
        into_logic.append(f"{name}/{pin}")
if into_logic:
    fail(f"{len(into_logic)} clock nets reach logic other than repeaters, gates and clock muxes, "
         f"such as {into_logic[0]}")
say(f"clock network: {len(cell_owner)} cells, {sum(1 for kind in heads.values() if kind == 'gate')} root gates, "
    f"{sum(1 for kind in heads.values() if kind == 'mux')} clock muxes, "
    f"{sum(len(names) for names in leaves.values())} clock pins of registers and SRAMs")


def head_region(head):
    names = re.findall(r"clk_([A-Za-z0-9]+)", " ".join(outputs(head)))
    return names[-1] if names else head


region_of_head = {head: head_region(head) for head in heads}

# place the trunk repeaters
# Walk back from each head through the trunk, so that a repeater learns
# which regions lie below it.
below = collections.defaultdict(set)
for head in heads:
    master, pins = instances[head]
    starts = [net for pin, net in pins.items() if direction(master, pin) != "OUTPUT"
              and (heads[head] == "mux" and pin != muxes[master]["select"] or is_clock_pin(master, pin))]
    stack = list(starts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in drivers.get(net, []):
            if cell_owner.get(name, ("",))[0] == "trunk":
                below[name].add(region_of_head[head])
                stack += [net for pin, net in instances[name][1].items()
                          if direction(instances[name][0], pin) != "OUTPUT"]

# classify the clock cells
classes = {}
regions = {}
for name, owner in cell_owner.items():
    master = instances[name][0]
    kind = kinds[master]
    nets = outputs(name)
    loads = [sink for net in nets for sink in sinks.get(net, []) if kinds[instances[sink[0]][0]] != "physical"]
    if owner[0] == "head":
        region = region_of_head[owner[1]]
    elif len(below[name]) == 1:
        region = next(iter(below[name]))
    else:
        region = owner[1]
    regions[name] = region
    if name in heads:
        classes[name] = "root gates" if heads[name] == "gate" else "clock muxes"
    elif not loads:
        classes[name] = "dummy loads"
    elif name.startswith(SPLIT_PREFIX):
        classes[name] = "split buffers"
    elif any(net in leaves for net in nets):
        classes[name] = "leaf buffers"
    elif owner[0] == "trunk" and len(below[name]) == 1 and all(
            heads.get(head) == "gate" for head in heads if region_of_head[head] in below[name]):
        classes[name] = "balance buffers"
    else:
        classes[name] = "clock buffers above leaf"

# place the registers and SRAMs
register_region = {}
for net, names in leaves.items():
    owner = net_owner[net]
    for name in names:
        region = region_of_head[owner[1]] if owner[0] == "head" else owner[1]
        register_region[name] = region
for name, (master, pins) in instances.items():
    if kinds[master] in ("register", "sram") and name not in register_region:
        register_region[name] = "unclocked"
unclocked = [name for name, region in register_region.items() if region == "unclocked"]
if unclocked:
    say(f"note: {len(unclocked)} registers or SRAMs have no clock from the network, such as {unclocked[0]}")

# find the enable muxes
# A mux counts when its output reaches a flop's D and one of its data inputs
# is that flop's Q, possibly through repeaters.
def source(net):
    seen = 0
    while seen < 8:
        found = drivers.get(net, [])
        if len(found) != 1:
            return None
        name, pin = found[0]
        if kinds[instances[name][0]] != "repeater":
            return name
        net = next(net for pin, net in instances[name][1].items()
                   if direction(instances[name][0], pin) != "OUTPUT")
        seen += 1
    return None


enables = {}
for name, (master, pins) in instances.items():
    if kinds[master] != "mux" or name in cell_owner:
        continue
    detail = muxes[master]
    out = outputs(name)
    flops = [cell for net in out for cell, pin in sinks.get(net, [])
             if kinds[instances[cell][0]] == "register" and pin == "D"]
    for flop in flops:
        for side in ("low", "high"):
            if source(pins.get(detail[side], "")) == flop:
                enables[name] = (flop, pins.get(detail["select"]), side)
                break
        if name in enables:
            break
for name, (flop, select, side) in enables.items():
    classes[name] = "enable muxes"
    regions[name] = register_region.get(flop, "unclocked")
say(f"{len(enables)} enable muxes recirculate a flop")

# place the data logic
# Walk back from the register inputs level by level. A cell joins the
# region of the nearest register it feeds, and a tie goes to the region
# with the most pins at that distance.
endpoints = collections.defaultdict(collections.Counter)
for name, (master, pins) in instances.items():
    kind = kinds[master]
    if kind in ("register", "sram", "gate") and (kind != "gate" or name in heads):
        region = register_region[name] if kind != "gate" else region_of_head[name]
        for pin, net in pins.items():
            if direction(master, pin) != "OUTPUT" and not is_clock_pin(master, pin) and net not in net_owner:
                endpoints[net][region] += 1
net_region = {}
walked = set()
level = endpoints
while level:
    following = collections.defaultdict(collections.Counter)
    for net, votes in level.items():
        if net in net_region:
            continue
        region = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        net_region[net] = region
    for net in level:
        region = net_region[net]
        for name, pin in drivers.get(net, []):
            master, pins = instances[name]
            if kinds[master] not in ("logic", "repeater", "mux") or name in cell_owner or name in walked:
                continue
            walked.add(name)
            regions.setdefault(name, region)
            for other, upstream in pins.items():
                if direction(master, other) != "OUTPUT" and upstream not in net_region:
                    following[upstream][region] += 1
    level = following

for name, (master, pins) in instances.items():
    kind = kinds[master]
    if name in classes:
        continue
    if kind in ("logic", "repeater", "mux"):
        classes[name] = "data logic"
        regions.setdefault(name, "none")
    elif kind == "register":
        classes[name] = "registers"
        regions[name] = register_region[name]
    elif kind == "sram":
        classes[name] = "SRAMs"
        regions[name] = register_region[name]
    elif kind == "pad":
        classes[name] = "pads"
        regions[name] = "none"
    elif kind == "physical":
        classes[name] = "fill, decap and antenna"
        regions[name] = "none"
    elif kind == "gate":
        fail(f"the clock gate {name} is not on the clock network")
left = [name for name in instances if name not in classes or name not in regions]
if left:
    fail(f"{len(left)} instances are left unclassified, such as {left[0]}")
listing = os.path.join(arguments.work, "classes.tsv")
with open(listing, "w") as handle:
    handle.write("instance\tcell\tclass\tregion\n")
    for name in sorted(instances):
        handle.write(f"{name}\t{instances[name][0]}\t{classes[name]}\t{regions[name]}\n")
say(f"class and region of every instance in {listing}")

# sum the power
names = [label for label, _ in CLASSES]
by_class = {window: collections.defaultdict(float) for window in ("print", "idle")}
by_region = {window: collections.defaultdict(lambda: collections.defaultdict(float)) for window in ("print", "idle")}
counts = collections.Counter()
for window, rows in (("print", print_rows), ("idle", idle_rows)):
    for name in instances:
        cell, internal, switching, leakage, total = rows[name]
        region = regions[name]
        if classes[name] == "registers":
            parts = (("register clock pins", internal), ("register outputs", switching + leakage))
        else:
            parts = ((classes[name], total),)
        for label, value in parts:
            by_class[window][label] += value
            by_region[window][region][label] += value
for name in instances:
    counts[classes[name] if classes[name] != "registers" else "register clock pins"] += 1
counts["register outputs"] = counts["register clock pins"]
odd = [label for label in by_class["print"] if label not in names]
if odd:
    fail(f"classes without a description: {', '.join(odd)}")

# reconcile the totals
print_total = sum(row[4] for row in print_rows.values())
idle_total = sum(row[4] for row in idle_rows.values())
for window, total in (("print", print_total), ("idle", idle_total)):
    classes_sum = sum(by_class[window].values())
    regions_sum = sum(sum(parts.values()) for parts in by_region[window].values())
    if abs(classes_sum - total) * 1e3 > AGREEMENT_MW or abs(regions_sum - total) * 1e3 > AGREEMENT_MW:
        fail(f"the {window} classes sum to {classes_sum * 1e3:.4f} mW and the regions to {regions_sum * 1e3:.4f} mW, "
             f"the table to {total * 1e3:.4f} mW")
clock_print = sum(by_class["print"][label] for label in CLOCK_CLASSES)
standard_print = print_total - by_class["print"]["SRAMs"] - by_class["print"]["pads"]
standard_signoff = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
checks = [
    ("total", print_total, figures["power_mw"], "power_mw"),
    ("standard cells", standard_print, standard_signoff, "power_mw - macro_power_mw - pad_power_mw"),
    ("clock network", clock_print, figures["clock_power_mw"], "clock_power_mw"),
    ("SRAMs", by_class["print"]["SRAMs"], figures["macro_power_mw"], "macro_power_mw"),
    ("pads", by_class["print"]["pads"], figures["pad_power_mw"], "pad_power_mw"),
]
mismatched = []
for label, ours, theirs, key in checks:
    difference = ours * 1e3 - theirs
    say(f"{label}: {ours * 1e3:.4f} mW here, {theirs:.4f} mW in sign-off ({key}), {difference:+.4f} mW")
    if abs(difference) > AGREEMENT_MW:
        mismatched.append(label)
if mismatched:
    fail(f"more than {AGREEMENT_MW} mW between this table and sign-off in: {', '.join(mismatched)}")

# read the clock of each region
# A gate's own clock pin carries the ungated clock, and a clock mux's output
# the clock it selects. The shares of loads are shares of these cycles.
period_ns = {}
gate_activity = collections.defaultdict(list)
for head, kind in heads.items():
    master, pins = instances[head]
    out_pin = next(pin for pin in pins if direction(master, pin) == "OUTPUT")
    clock_pin = next((pin for pin in pins if is_clock_pin(master, pin)), out_pin) if kind == "gate" else out_pin
    keys = (f"{head}.{clock_pin}", f"{head}.{out_pin}")
    for key in keys:
        if key not in activity:
            fail(f"{activity_path} gives no activity for {key}")
    root, passed = activity[keys[0]][0], activity[keys[1]][0]
    if root <= 0:
        fail(f"the clock head {head} sees no clock in {activity_path}")
    period_ns[region_of_head[head]] = 2e9 / root
    if kind == "gate":
        gate_activity[region_of_head[head]].append(passed / root)
if not gate_activity:
    fail("no root gate on the clock network")
cycles = {region: figures["workload_ns"] / period for region, period in period_ns.items()}
for region in sorted(cycles):
    say(f"{region}: {period_ns[region]:.3f} ns, {cycles[region]:.0f} cycles in the print window of "
        f"{figures['workload_ns']:.1f} ns")

# find the hold condition of every flip-flop
# The cone of D is evaluated from the cell functions over a few levels of
# logic, with its inputs taken as free. A net that does not depend on Q and
# on one of whose values D always equals Q is an enable of the flop. The one
# nearest to D is kept, and of those at one depth the one that loads least.
def hold(flop):
    master, pins = instances[flop]
    data, state = pins.get("D"), pins.get("Q")
    if data is None or state is None:
        return "D or Q unconnected", None
    inner = {}
    leaves = []
    depth = {}
    frontier = collections.deque([(data, 0)])
    while frontier:
        net, levels = frontier.popleft()
        if net in depth:
            continue
        depth[net] = levels
        found = drivers.get(net, [])
        cell = found[0][0] if len(found) == 1 else None
        if cell is None or cell in cell_owner or instances[cell][0] not in functions:
            leaves.append(net)
            continue
        step = 0 if kinds[instances[cell][0]] == "repeater" else 1
        if levels + step > CONE_LEVELS or len(leaves) + len(frontier) >= CONE_LEAVES:
            leaves.append(net)
            continue
        inner[net] = cell
        out_pin, inputs, compiled = functions[instances[cell][0]]
        for pin in inputs:
            if step:
                frontier.append((instances[cell][1][pin], levels + step))
            else:
                frontier.appendleft((instances[cell][1][pin], levels))
    if state not in leaves:
        return "no path from Q", None
    if len(leaves) > CONE_LEAVES + 4:
        return "cone too wide", None
    variables, everything = patterns(len(leaves))
    values = dict(zip(leaves, variables))

    def value(net):
        if net not in values:
            cell_master, cell_pins = instances[inner[net]]
            out_pin, inputs, compiled = functions[cell_master]
            values[net] = compiled(*(value(cell_pins[pin]) for pin in inputs), ALL=everything)
        return values[net]

    same = ~(value(data) ^ values[state]) & everything
    if same == everything:
        return "never loads", None
    shift = 1 << leaves.index(state)
    state_high = variables[leaves.index(state)]
    best = None
    for net in sorted(set(leaves) | set(inner)):
        if net in (state, data):
            continue
        table_of_net = value(net)
        if (table_of_net & state_high) >> shift != table_of_net & ~state_high & everything:
            continue
        for level, rows in ((0, ~table_of_net & everything), (1, table_of_net)):
            if rows and rows != everything and same & rows == rows:
                high = duty(net)
                loads = high if level == 0 else 1.0 - high
                if best is None or (depth[net], loads) < (best[0], best[1] - 1e-9):
                    best = (depth[net], loads, net, level)
    if best is None:
        return "holds through other logic", None
    return "enable", best[1:]


def upstream(net):
    """The net above a chain of repeaters."""
    for _ in range(16):
        found = drivers.get(net, [])
        if len(found) != 1 or kinds[instances[found[0][0]][0]] != "repeater" or found[0][0] in cell_owner:
            return net
        cell_master, cell_pins = instances[found[0][0]]
        net = next(net for pin, net in cell_pins.items() if direction(cell_master, pin) != "OUTPUT")
    return net


def duty(net):
    for name, pin in drivers.get(net, []) + sinks.get(net, []):
        key = f"{name}.{pin}"
        if key in activity:
            return activity[key][1]
    for port, (port_direction, port_net) in ports.items():
        if port_net == net and port in activity:
            return activity[port][1]
    fail(f"{activity_path} gives no activity for a pin of {net}")


muxed = set(flop for flop, select, side in enables.values())
verdicts = collections.Counter()
verdicts_by_region = collections.defaultdict(collections.Counter)
groups = collections.defaultdict(list)
holds_path = os.path.join(arguments.work, "holds.tsv")
with open(holds_path, "w") as holds_file:
    holds_file.write("flop\tregion\thold\tenable\tholds_at\tloads\n")
    for name, (master, pins) in instances.items():
        if kinds[master] != "register" or liberty[master]["kind"] != "ff":
            continue
        verdict, found = hold(name)
        verdicts[verdict] += 1
        verdicts_by_region[register_region[name]][verdict] += 1
        if found:
            loads, net, level = found
            through = "mux" if name in muxed else "logic"
            groups[(register_region[name], upstream(net))].append((name, loads, through))
            holds_file.write(f"{name}\t{register_region[name]}\t{verdict}\t{net}\t{level}\t{loads:.6f}\n")
        else:
            holds_file.write(f"{name}\t{register_region[name]}\t{verdict}\t\t\t\n")
say(f"hold condition of every flip-flop in {holds_path}")

# check the enables against the outputs
# A flop changes at most once per cycle in which it loads, so its Q cannot
# toggle more often than its enable allows.
window_s = figures["workload_ns"] * 1e-9
excess = []
for (region, net), members in groups.items():
    for flop, loads, through in members:
        key = f"{flop}.Q"
        if key not in activity:
            fail(f"{activity_path} gives no activity for {key}")
        if region not in cycles:
            fail(f"the flip-flop {flop} is on no clock of a root gate or clock mux")
        toggles = activity[key][0] * window_s
        if toggles > loads * cycles[region] + 2:
            excess.append(f"{flop} ({toggles:.0f} toggles, {loads * cycles[region]:.0f} loads)")
if excess:
    fail(f"{len(excess)} flip-flops toggle more often than their enable lets them load, such as {excess[0]}")
say(f"the Q of each of the {sum(len(members) for members in groups.values())} enabled flip-flops toggles "
    f"no more often than its enable allows")
say("flip-flops by hold: " + ", ".join(f"{count} {verdict}" for verdict, count in verdicts.most_common()))
rows = []
for (region, net), members in groups.items():
    spread = max(loads for flop, loads, through in members) - min(loads for flop, loads, through in members)
    if spread > 1e-4:
        fail(f"the flip-flops enabled from {net} in {region} load in different shares of the cycles")
    built = set(through for flop, loads, through in members)
    bases = tuple(sorted(set(re.sub(r"(\[\d+\])*\$.*$|\[\d+\]$", "", flop) for flop, loads, through in members)))
    rows.append((members[0][1], region, net, len(members), built, bases))
registers_by_region = collections.Counter(register_region[name] for name in instances
                                          if kinds[instances[name][0]] == "register")
enabled_by_region = collections.Counter(region for (region, net), members in groups.items() for member in members)
say(f"{len(rows)} register groups, {sum(1 for row in rows if row[0] < MINORITY)} loading in fewer than "
    f"{MINORITY:.0%} of their clock's cycles")

# merge the groups that read alike
# Groups of one region whose registers share their names and whose loads
# round to the same figure differ only in the net, so they share a line.
merged = collections.OrderedDict()
for loads, region, net, count, built, bases in sorted(rows, key=lambda row: (row[0], row[1], row[2])):
    key = (region, bases, round(100.0 * loads, 1), loads < MINORITY)
    if key not in merged:
        merged[key] = {"loads": loads, "nets": [], "count": 0, "built": set()}
    merged[key]["nets"].append(net)
    merged[key]["count"] += count
    merged[key]["built"] |= built

# write the tables
order = sorted(by_region["print"], key=lambda region: -sum(by_region["print"][region].values()))
lines = []


def table(title, header, body, widths=None):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")


def region_sum(window, region, labels):
    return sum(by_region[window][region][label] for label in labels)


LOGIC_CLASSES = ["enable muxes", "data logic"]
OTHER_CLASSES = ["pads", "fill, decap and antenna"]
body = []
for region in order:
    pulses = gate_activity.get(region)
    body.append([f"``{region}``", registers_by_region.get(region, 0), enabled_by_region.get(region, 0),
                 percent(max(pulses) if pulses else None)]
                + [milliwatts(region_sum("print", region, labels))
                   for labels in (CLOCK_CLASSES, REGISTER_CLASSES, LOGIC_CLASSES, ["SRAMs"], OTHER_CLASSES)]
                + [milliwatts(sum(by_region["print"][region].values())),
                   milliwatts(sum(by_region["idle"][region].values()))])
body.append(["total", sum(registers_by_region.values()), sum(enabled_by_region.values()), ""]
            + [milliwatts(sum(by_class["print"][label] for label in labels))
               for labels in (CLOCK_CLASSES, REGISTER_CLASSES, LOGIC_CLASSES, ["SRAMs"], OTHER_CLASSES)]
            + [milliwatts(print_total), milliwatts(idle_total)])
table("Power by region (mW)", ["region", "registers", "with an enable net", "clock passed (% of cycles)",
                               "print: clock network", "print: registers", "print: logic", "print: SRAMs",
                               "print: pads and fill", "print", "idle"], body)

body = []
for label, rule in CLASSES:
    body.append([label, counts[label], milliwatts(by_class["print"][label]), milliwatts(by_class["idle"][label]),
                 rule])
body.append(["total", len(instances), milliwatts(print_total), milliwatts(idle_total), ""])
table("Power by class (mW)", ["class", "instances", "print", "idle", "recognised as"], body, "22 10 10 10 48")

body = [[label, f"{ours * 1e3:.3f}", f"{theirs:.3f}", f"``{key}``"] for label, ours, theirs, key in checks]
table("Print window against the sign-off figures (mW)", ["figure", "this table", "sign-off", "report.json"], body)

rare = collections.Counter()
rare_power = collections.defaultdict(float)
for (region, net), members in groups.items():
    for flop, loads, through in members:
        if loads < MINORITY:
            rare[region] += 1
            rare_power[region] += print_rows[flop][1]
verdict_names = [("holds through other logic", "no single enable net"), ("no path from Q", "no path from Q"),
                 ("cone too wide", "cone too wide"), ("never loads", "never loads"),
                 ("D or Q unconnected", "D or Q unconnected")]
verdict_names = [(verdict, label) for verdict, label in verdict_names if verdicts.get(verdict)]
body = []
for region in order:
    if verdicts_by_region.get(region):
        body.append([f"``{region}``", verdicts_by_region[region].get("enable", 0), rare[region],
                     milliwatts(rare_power[region])]
                    + [verdicts_by_region[region].get(verdict, 0) for verdict, _ in verdict_names])
body.append(["total", verdicts.get("enable", 0), sum(rare.values()), milliwatts(sum(rare_power.values()))]
            + [verdicts.get(verdict, 0) for verdict, _ in verdict_names])
table("Flip-flops by hold condition", ["region", "an enable net", "loading in fewer than half the cycles",
                                       "their clock pins at print (mW)"]
      + [label for _, label in verdict_names], body)

for title, minority in (("Register groups loading in fewer than half the cycles", True),
                        ("Register groups loading in half the cycles or more", False)):
    body = []
    for (region, bases, rounded, below_half), group in merged.items():
        if below_half != minority:
            continue
        nets = group["nets"]
        shown = f"``{nets[0]}``" + (f" and {len(nets) - 1} more" if len(nets) > 1 else "")
        named = ", ".join(f"``{base}``" for base in bases[:2]) + (f" and {len(bases) - 2} more"
                                                                     if len(bases) > 2 else "")
        body.append([f"``{region}``", shown, group["count"], named, "/".join(sorted(group["built"])),
                     percent(group["loads"]), f"{group['loads'] * cycles[region]:,.0f}"])
    if body:
        table(title, ["region", "enable nets", "flip-flops", "names", "hold through", "loads (% of cycles)",
                      "loads (cycles)"], body)

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines))
say(f"wrote {arguments.out}: {len(order)} regions, {len(CLASSES)} classes, {len(rows)} register groups "
    f"in {len(merged)} lines")
say("PASS")
