# Netlist simulation helpers

import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RESULTS = f"{ROOT}/build/flow/results/ihp-sg13g2/chinook/base"
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
STD_CELLS = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
KIT_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    STD_CELLS,
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# The kit's flops and latches switch Q in the same time step as their clock.
# Behind a clock tree of zero-delay buffers a flop can then take its
# neighbour's new value, so every flop and latch is wrapped with this delay on
# its outputs. The clock gates are left alone, since a delay on GCLK would
# bring back the same race.
OUTPUT_DELAY_NS = 0.1
SEQUENTIAL = re.compile(r"^(\s*)(sg13g2_(?:s?df|dl[hl])\w*)(\s)", re.M)

# A netlist written straight from the database keeps the bond pads, which
# have no model in the kit. They get an empty one.
BOND_PAD = re.compile(r"^\s*(bondpad_\w+)\s+\S+\s*\((.*?)\);", re.M | re.S)


class Failure(Exception):
    pass


class Reporter:
    def __init__(self, name):
        self.name = name
        self.start = time.monotonic()

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def elapsed(self):
        return time.monotonic() - self.start

    def result(self, passed, figure, limit):
        verdict = "PASS" if passed else "FAIL"
        self.say(f"{self.elapsed():.0f} s in all")
        print(f"CHECK {self.name} {verdict} {figure} {limit}", flush=True)
        sys.exit(0 if passed else 1)


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no {what} at {path}")


def need_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")


def kit_ports(cell):
    """Return the output and input pins of one kit cell, from its model."""
    with open(STD_CELLS) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{cell}\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        raise Failure(f"no model of {cell} in {STD_CELLS}")
    outputs = []
    inputs = []
    for direction, names in re.findall(r"^\s*(output|input)\s+([^;]+);", match.group(2), re.M):
        pins = [name.strip() for name in names.split(",")]
        (outputs if direction == "output" else inputs).extend(pins)
    if not outputs or not inputs:
        raise Failure(f"cannot read the pins of {cell} in {STD_CELLS}")
    return outputs, inputs


def wrapper(cell, outputs, inputs, delay):
    lines = [f"module sim_{cell} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  wire cell_{pin};" for pin in outputs]
    connections = [f".{pin}(cell_{pin})" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
    lines.append(f"  {cell} kit ({', '.join(connections)});")
    lines += [f"  assign #{delay} {pin} = cell_{pin};" for pin in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare_netlist(netlist, work, report, delay=OUTPUT_DELAY_NS):
    """Copy the netlist into work with its flops and latches wrapped.

    Return the paths of the copy and of the wrappers."""
    need_file(netlist, "netlist")
    with open(netlist) as handle:
        text = handle.read()
    cells = sorted(set(match.group(2) for match in SEQUENTIAL.finditer(text)))
    if not cells:
        raise Failure(f"no flop or latch instance in {netlist}")
    counts = {cell: len(re.findall(rf"^\s*{cell}\s", text, re.M)) for cell in cells}
    report.say("sequential cells " + ", ".join(f"{cell} {count}" for cell, count in counts.items()))

    # wrap the flops and latches
    text = SEQUENTIAL.sub(r"\1sim_\2\3", text)
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    pads = {}
    for match in BOND_PAD.finditer(text):
        pads.setdefault(match.group(1), set()).update(re.findall(r"\.(\w+)\(", match.group(2)))
    if pads:
        report.say("empty models for " + ", ".join(sorted(pads)))
    wrappers = os.path.join(work, "cell_delays.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for cell in cells:
            handle.write(wrapper(cell, *kit_ports(cell), delay))
        for cell, pins in sorted(pads.items()):
            handle.write(f"module {cell} ({', '.join(sorted(pins))});\n")
            handle.writelines(f"  inout {pin};\n" for pin in sorted(pins))
            handle.write("endmodule\n")
    return copy, wrappers


def run(command, log, timeout, report, echo=False):
    """Run a tool into a log, and pass its lines on as they come if echo."""
    report.say("$ " + " ".join(command))
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    shown = 0
    while True:
        code = process.poll()
        if echo:
            with open(log) as handle:
                lines = handle.read().splitlines()
            for line in lines[shown:len(lines) if code is not None else max(shown, len(lines) - 1)]:
                print(f"  | {line}", flush=True)
                shown += 1
        if code is not None:
            break
        if time.monotonic() - start > timeout:
            process.kill()
            process.wait()
            raise Failure(f"{command[0]} ran longer than {timeout} s, see {log}")
        time.sleep(1)
    with open(log) as handle:
        text = handle.read()
    report.say(f"{os.path.basename(command[0])} took {time.monotonic() - start:.0f} s, exit {code}")
    return code, text


def build(sources, top, work, report, timeout=900):
    """Compile with Icarus; the kit's SRAM model runs in its functional form."""
    for path in sources:
        need_file(path, "source")
    image = os.path.join(work, "sim.vvp")
    log = os.path.join(work, "build.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image] + sources
    code, text = run(command, log, timeout, report)
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
    if code != 0 or errors or not os.path.isfile(image):
        for line in (errors or text.splitlines())[-5:]:
            report.say("  " + line)
        raise Failure(f"Icarus did not build the bench, see {log}")
    return image


def simulate(image, plusargs, work, report, timeout):
    log = os.path.join(work, "sim.log")
    code, text = run(["vvp", "-n", image] + plusargs, log, timeout, report, echo=True)
    if code != 0:
        for line in text.splitlines()[-5:]:
            report.say("  " + line)
        raise Failure(f"the simulation exited with {code}, see {log}")
    return text
