#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import tempfile

NAME = "views"
TOP = "chinook"
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}
MODES = ["func", "shift", "mbist"]
# TopMetal2 text in the kit's layer map, where the bond pads carry their labels
PAD_TEXT = (134, 25)
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# The bond pad is metal alone and the kit gives it no Liberty, so it links as a black box.
BLACK_BOXES = {"bondpad_70x70"}
TIMEOUT = 1200

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
views = arguments.views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
sram_views = os.environ.get("CHINOOK_VIEWS", "build/flow/views")
results = []


def item(name, passed, text):
    results.append(passed)
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def view(name):
    return os.path.join(views, name)


def guarded(name, function):
    # count a check that cannot run as failed
    try:
        function()
    except Exception as error:
        item(name, False, f"cannot run: {type(error).__name__}: {error}")


def session(title, script, tool="sta"):
    # run a fresh session and cut its output at the markers
    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        path = os.path.join(folder, "read.tcl")
        with open(path, "w") as file:
            file.write(script + '\nputs "check_views: done"\n')
        print(f"{NAME}: reading {title}", flush=True)
        run = subprocess.run([tool, "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), path],
                             capture_output=True, text=True, timeout=TIMEOUT)
    output = run.stdout + run.stderr
    if run.returncode != 0 or "check_views: done" not in output:
        tail = " | ".join(output.strip().splitlines()[-3:])
        raise RuntimeError(f"{tool} exit {run.returncode}, no end marker: {tail}")
    return output


def section(output, name):
    match = re.search(rf"^check_views: begin {name}\n(.*?)^check_views: end {name}$", output, re.S | re.M)
    if not match:
        raise RuntimeError(f"no output between the markers of {name}")
    return match.group(1)


def problems(text):
    lines = text.splitlines()
    warnings = [line for line in lines if re.match(r"^(\[WARNING|Warning)", line)]
    errors = [line for line in lines if re.match(r"^(\[ERROR|Error)", line)]
    return warnings, errors


def figure(text, key):
    match = re.search(rf"^{key} (-?\d+)$", text, re.M)
    if not match:
        raise RuntimeError(f"no figure {key} in the output")
    return int(match.group(1))


def libraries(corner):
    io = {"slow_1p08V_125C": "slow_1p08V_3p0V_125C", "typ_1p20V_25C": "typ_1p2V_3p3V_25C", "fast_1p32V_m40C": "fast_1p32V_3p6V_m40C"}
    sram = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
    files = [f"{platform}/lib/sg13g2_stdcell_{corner}.lib", f"{platform}/lib/sg13g2_io_{io[corner]}.lib",
             f"{sram_views}/{SRAM}_{sram[corner]}.lib"]
    for file in files:
        if not os.path.isfile(file):
            raise RuntimeError(f"{file} is missing")
    return "\n".join(f"read_liberty {file}" for file in files)


def linked(corner):
    return f"""{libraries(corner)}
puts "check_views: begin link"
read_verilog {view('chinook.v')}
link_design {TOP}
puts "check_views: end link"
puts "instances [llength [get_cells *]]"
puts "nets [llength [get_nets *]]"
puts "ports [llength [get_ports *]]"
"""


# parse the views

def read_manifest():
    rows = {}
    with open(view("manifest.tsv")) as file:
        header = file.readline().split()
        if header != ["file", "bytes", "sha256"]:
            raise RuntimeError(f"unexpected header {header}")
        for line in file:
            name, size, digest = line.rstrip("\n").split("\t")
            rows[name] = (int(size), digest)
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lef(path):
    text = open(path).read()
    macro = re.search(rf"^MACRO {TOP}$(.*?)^END {TOP}$", text, re.S | re.M)
    if not macro:
        raise RuntimeError(f"no MACRO {TOP} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise RuntimeError("no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.S | re.M):
        name, block = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", block)
        use = re.search(r"USE\s+(\S+)\s*;", block)
        rects, layer = [], None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                rects.append((layer, *map(float, found.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
    return (float(size.group(1)), float(size.group(2))), pins


def read_netlist_ports(path):
    text = open(path).read()
    module = re.search(rf"^module {TOP}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise RuntimeError(f"no module {TOP} in {path}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def read_liberty(path):
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+?)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(\S+?)\s*;", text, re.M)
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{TOP}\"?\s*\)", text, re.M)
    if not (library and voltage and temperature and cell):
        raise RuntimeError(f"{path} lacks the library name, nominal conditions or cell {TOP}")
    pins, stack, delays = {}, [], []
    for line in text[cell.start():].strip().splitlines():
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            stack.append(opened.groups())
            if opened.group(1) == "pin":
                pins[opened.group(2)] = None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and stack and stack[-1][0] == "pin":
            pins[stack[-1][1]] = found.group(1)
        found = re.match(r"\s*values\s*\(\s*\"([^\"]*)\"", line)
        if found and any(kind in ("cell_rise", "cell_fall") for kind, _ in stack):
            delays.extend(float(value) for value in found.group(1).split(","))
        if "}" in line and not opened and stack:
            stack.pop()
        if not stack:
            break
    return library.group(1), float(voltage.group(1)), float(temperature.group(1)), pins, delays


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == TOP]
    if not tops:
        raise RuntimeError(f"no top cell {TOP} in {path}")
    top = tops[0]
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != PAD_TEXT:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels[text.string].append((text.x, text.y))
    box = top.dbbox()
    return (box.width(), box.height()), (box.left, box.bottom), labels


# check the files

def check_files():
    manifest = read_manifest()
    present = set()
    for folder, _, names in os.walk(views):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), views))
    present.discard("manifest.tsv")
    wanted = {"chinook.gds", "chinook.lef", "chinook.v", "chinook.pg.v", "chinook_signoff.json", "lvs/chinook.ext"}
    wanted |= {f"chinook_{corner}.lib" for corner in CORNERS} | {f"chinook_{corner}.spef" for corner in CORNERS}
    wanted |= {f"chinook_{mode}.sdc" for mode in MODES}
    missing = sorted(wanted - present)
    item("files", not missing, f"{len(wanted) - len(missing)} of {len(wanted)} views present" + (f", missing {missing}" if missing else ""))
    unlisted = sorted(present - set(manifest))
    absent = sorted(set(manifest) - present)
    wrong = sorted(name for name in set(manifest) & present
                   if os.path.getsize(view(name)) != manifest[name][0] or sha256(view(name)) != manifest[name][1])
    item("manifest", not (unlisted or absent or wrong) and bool(manifest),
         f"{len(manifest)} files listed, {len(unlisted)} unlisted {unlisted[:5]}, {len(absent)} absent {absent[:5]}, "
         f"{len(wrong)} with another size or sha256 {wrong[:5]}")


def check_pins():
    die, origin, labels = read_gds(view("chinook.gds"))
    size, lef = read_lef(view("chinook.lef"))
    ports = read_netlist_ports(view("chinook.v"))
    print(f"{NAME}: GDS {die[0]:.3f} x {die[1]:.3f} um, {sum(map(len, labels.values()))} pad labels; "
          f"LEF {size[0]} x {size[1]} um, {len(lef)} pins; netlist {len(ports)} ports", flush=True)

    item("lef/size", origin == (0, 0) and abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
         f"LEF {size[0]} x {size[1]} um, GDS top cell {die[0]:.3f} x {die[1]:.3f} um from {origin}")

    # hold the LEF pins to the pad labels of the GDS
    names = set(labels) ^ set(lef)
    item("lef/gds names", not names and bool(lef), f"{len(lef)} LEF pins, {len(labels)} label names, differing {sorted(names)[:8]}")
    counts, outside = [], []
    for name, points in labels.items():
        rects = [rect for rect in lef.get(name, {"rects": []})["rects"] if rect[0] == "TopMetal2"]
        if len(rects) != len(points):
            counts.append(f"{name} {len(rects)}/{len(points)}")
        for x, y in points:
            if not any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in rects):
                outside.append(name)
    item("lef/gds shapes", not counts and not outside,
         f"{len(counts)} pins with another number of ports than labels {counts[:5]}, {len(outside)} labels outside their pin {outside[:5]}")

    # hold the LEF signal pins to the netlist ports
    signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(set(lef) - set(signals))
    differing = sorted(set(signals) ^ set(ports))
    directions = sorted(name for name in set(signals) & set(ports) if signals[name]["direction"] != ports[name])
    item("lef/netlist", not differing and not directions and bool(ports),
         f"{len(signals)} signal pins, {len(ports)} ports, {len(differing)} names differ {differing[:5]}, "
         f"{len(directions)} directions differ {directions[:5]}; supply pins {supplies}")

    # hold each timing model to the netlist ports
    delays = {}
    for corner, (voltage, temperature) in CORNERS.items():
        library, nominal_voltage, nominal_temperature, pins, delays[corner] = read_liberty(view(f"chinook_{corner}.lib"))
        differing = sorted(set(pins) ^ set(lef))
        directions = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
        conditions = library == f"chinook_{corner}" and abs(nominal_voltage - voltage) < 1e-6 and nominal_temperature == temperature
        item(f"liberty/{corner}", not differing and not directions and conditions and bool(pins),
             f"library {library} at {nominal_voltage} V {nominal_temperature} C, {len(pins)} pins, "
             f"{len(differing)} names differ {differing[:5]}, {len(directions)} directions differ {directions[:5]}")

    # order the clock-to-output delays by corner
    worst = {corner: max(values) if values else None for corner, values in delays.items()}
    ordered = None not in worst.values() and worst["slow_1p08V_125C"] > worst["typ_1p20V_25C"] > worst["fast_1p32V_m40C"]
    item("liberty/corners", ordered, "largest output delay " + ", ".join(
        f"{corner} {value if value is None else f'{value:.3f} ns'}" for corner, value in worst.items()))


def check_liberty_reads():
    for corner in CORNERS:
        output = session(f"chinook_{corner}.lib", f"""puts "check_views: begin lib"
read_liberty {view(f'chinook_{corner}.lib')}
puts "check_views: end lib"
puts "pins [llength [get_lib_pins chinook_{corner}/{TOP}/*]]"
""")
        warnings, errors = problems(section(output, "lib"))
        pins = figure(output, "pins")
        item(f"liberty/{corner} read", not warnings and not errors and pins > 0,
             f"OpenSTA reads it with {len(warnings)} warnings, {len(errors)} errors, {pins} pins {(warnings + errors)[:3]}")


def check_link():
    output = session("chinook.v with the typical Liberty", linked("typ_1p20V_25C"))
    warnings, errors = problems(section(output, "link"))
    boxes = [line for line in warnings if re.search(r"module (\S+) not found", line)
             and re.search(r"module (\S+) not found", line).group(1) in BLACK_BOXES]
    warnings = [line for line in warnings if line not in boxes]
    instances, nets, ports = figure(output, "instances"), figure(output, "nets"), figure(output, "ports")
    item("netlist link", not warnings and not errors and instances > 0,
         f"{instances} instances, {nets} nets, {ports} ports, {len(boxes)} black boxes of {sorted(BLACK_BOXES)}, "
         f"{len(warnings)} other warnings, {len(errors)} errors {(warnings + errors)[:3]}")


def check_spef(corner):
    path = view(f"chinook_{corner}.spef")
    with open(path) as file:
        spef_nets = sum(1 for line in file if line.startswith("*D_NET"))
    script = r"""
puts "check_views: begin spef"
read_spef PATH
puts "check_views: end spef"

# count the unannotated drivers that feed a cell input
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
foreach line [lsearch -all -inline -regexp [split $report \n] {^Found}] {
  puts $line
}
set loaded 0
set unknown 0
set ports 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  regsub -all {([][])} $name {\\\1} pattern
  if {[llength [get_pins -quiet $pattern]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $pattern]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    incr ports
    continue
  } else {
    incr unknown
    puts "unresolved driver $name"
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "loaded driver $name"
  }
}
puts "loaded $loaded"
puts "unresolved $unknown"
puts "port_drivers $ports"
""".replace("PATH", path)
    output = session(f"chinook_{corner}.spef", linked(corner) + script)

    warnings, errors = problems(section(output, "spef"))
    nets = figure(output, "nets")
    unannotated = re.search(r"Found (\d+) unannotated drivers", output)
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    if not unannotated or not partial:
        raise RuntimeError("report_parasitic_annotation printed no counts")
    missing, partly = int(unannotated.group(1)), int(partial.group(1))
    loaded, unresolved, ports = figure(output, "loaded"), figure(output, "unresolved"), figure(output, "port_drivers")
    item(f"spef/{corner}", not warnings and not errors and spef_nets > 0 and loaded == 0 and unresolved == 0 and partly == 0,
         f"{spef_nets} SPEF nets for {nets} netlist nets; {missing} drivers unannotated, of which {ports} are ports, "
         f"{loaded} cell outputs drive a cell input and {unresolved} were not found; {partly} partly annotated; {len(warnings)} warnings, {len(errors)} errors {(warnings + errors)[:3]}")


def check_sdc(mode):
    path = view(f"chinook_{mode}.sdc")
    nested = [line for line in open(path) if re.match(r"\s*(source|if|foreach|proc)\b", line)]
    output = session(f"chinook_{mode}.sdc", f"""{linked('typ_1p20V_25C')}
puts "check_views: begin sdc"
read_sdc {path}
puts "check_views: end sdc"
puts "clocks [llength [all_clocks]]"
""")
    warnings, errors = problems(section(output, "sdc"))
    clocks = figure(output, "clocks")
    item(f"sdc/{mode}", not warnings and not errors and not nested and clocks > 0,
         f"{clocks} clocks, {len(warnings)} warnings, {len(errors)} errors {(warnings + errors)[:3]}, "
         f"{len(nested)} lines that are not flat")


guarded("files", check_files)
guarded("pins", check_pins)
guarded("liberty read", check_liberty_reads)
guarded("netlist link", check_link)
for corner in CORNERS:
    guarded(f"spef/{corner}", lambda: check_spef(corner))
for mode in MODES:
    guarded(f"sdc/{mode}", lambda: check_sdc(mode))

failed = results.count(False)
print(f"CHECK {NAME} {'PASS' if results and not failed else 'FAIL'} {len(results) - failed}/{len(results)} items")
sys.exit(0 if results and not failed else 1)
