#!/usr/bin/env python3
# Memory BIST on the final netlist

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (KIT_MODELS, OUTPUT_DELAY_NS, ROOT, Failure, Reporter, build, need_file, need_tools,
                         prepare_netlist, run, simulate)

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_tb.sv")
FINAL_NETLIST = f"{ROOT}/build/flow/results/ihp-sg13g2/chinook/eco/6_final.v"

# Status bits 2 to 8 on fire_data, in this order.
COLLARS = ["u_align_ram0", "u_align_ram1", "u_map_ram0", "u_map_ram1", "u_map_ram2", "u_map_ram3", "u_resid_ram"]
WORDS = 512

# March C- as the controller runs it, one element per entry.
MARCH = [("up", "w0"), ("up", "r0w1"), ("up", "r1w0"), ("down", "r0w1"), ("down", "r1w0"), ("up", "r0")]

# The interface promises done in under 6,000 sys_clk cycles.
LIMIT_CYCLES = 6000

TRACE_LINE = re.compile(r"([0-6]) (\d+) ([rw-]) (\d+) ([01?-])")
RESULT_LINE = re.compile(r"BENCH RESULT running (-?\d+) done (-?\d+) status ([01xz]{9}) held (\d+) of (\d+) "
                         r"stray (\d+)")

# Verilator takes neither the kit's inout pad models nor its UDPs, so the RTL
# run uses these stand-ins for the few kit cells that the RTL instantiates.
RTL_CELLS = """module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
module sg13g2_buf_8 (input A, output X);
  assign X = A;
endmodule
module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_slgcp_1 (input GATE, input CLK, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""
SRAM_MODELS = [path for path in KIT_MODELS if "sg13g2_sram" in path]

report = Reporter("mbist_netlist")


def read_trace(path):
    """Return, per collar, its BIST operations as (cycle, kind, address, level)."""
    need_file(path, "operation trace")
    operations = {index: [] for index in range(len(COLLARS))}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = TRACE_LINE.fullmatch(line.strip())
            if match is None:
                raise Failure(f"{path} line {number} is not a trace line: '{line.rstrip()}'")
            index, cycle, kind, address, level = match.groups()
            operations[int(index)].append((int(cycle), kind, int(address), level))
    return operations


def march_elements(operations):
    """Group the operations into visits of one address, and the visits into elements.

    A visit is at most one read and then at most one write, and an element
    is a run of visits with the same operations whose address steps by one
    in a single direction."""
    visits = []
    for cycle, kind, address, level in operations:
        text = "-" if kind == "-" else kind + level
        joins = visits and visits[-1][0] == address and kind == "w" and "w" not in visits[-1][1]
        if joins:
            visits[-1][1] += text
        else:
            visits.append([address, text])
    elements = []
    for address, signature in visits:
        if elements:
            last = elements[-1]
            step = address - last["last"]
            direction = "up" if step == 1 else "down" if step == -1 else None
            if signature == last["signature"] and direction is not None \
                    and last["direction"] in (None, direction):
                last["direction"] = direction
                last["last"] = address
                last["count"] += 1
                continue
        elements.append({"signature": signature, "direction": None, "first": address, "last": address, "count": 1})
    for element in elements:
        if element["direction"] is None:
            element["direction"] = "single"
    return elements


def describe(elements, shown=8):
    text = ", ".join(f"{element['direction']} {element['signature']} x{element['count']}"
                     for element in elements[:shown])
    return text + (f", ... ({len(elements)} in all)" if len(elements) > shown else "")


def check_collar(index, operations, status):
    """Return the collar's figures and its problems."""
    name = COLLARS[index]
    problems = []
    elements = march_elements(operations)
    writes = sum(1 for operation in operations if operation[1] == "w")
    reads = sum(1 for operation in operations if operation[1] == "r")
    idle = sum(1 for operation in operations if operation[1] == "-")
    expected = [(direction, signature, WORDS) for direction, signature in MARCH]
    found = [(element["direction"], element["signature"], element["count"]) for element in elements]
    if found != expected:
        problems.append(f"{name} ran {describe(elements)}")
    for element, (direction, _) in zip(elements, MARCH):
        start, end = (0, WORDS - 1) if direction == "up" else (WORDS - 1, 0)
        if element["direction"] == direction and (element["first"], element["last"]) != (start, end):
            problems.append(f"{name} element {element['signature']} runs from {element['first']} to {element['last']}")
    if idle:
        problems.append(f"{name} has {idle} BIST cycles with neither read nor write")
    bit = status[len(status) - 3 - index] if len(status) == 9 else "x"
    if bit != "0":
        problems.append(f"{name} fail bit (fire_data[{index + 2}]) is {bit}")
    first = operations[0][0] if operations else None
    last = operations[-1][0] if operations else None
    return {"name": name, "elements": len(elements), "operations": writes + reads, "writes": writes,
            "reads": reads, "first": first, "last": last, "bit": bit}, problems


def rtl_sources():
    with open(f"{ROOT}/design.json") as handle:
        files = json.load(handle)["files"]
    return [os.path.join(ROOT, path) for path in files]


def build_rtl(work, timeout):
    """Build the bench on the RTL with Verilator and return the binary."""
    need_tools("verilator")
    cells = os.path.join(work, "rtl_cells.v")
    with open(cells, "w") as handle:
        handle.write(RTL_CELLS)
    sources = [BENCH] + rtl_sources() + [cells] + SRAM_MODELS
    for path in sources:
        need_file(path, "source")
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DRTL", "--top-module", "mbist_tb", "-Mdir", objects, "-o", "mbist_sim"] + sources
    code, text = run(command, os.path.join(work, "build.log"), timeout, report)
    binary = os.path.join(objects, "mbist_sim")
    if code != 0 or not os.path.isfile(binary):
        for line in [line for line in text.splitlines() if "%Error" in line][-5:] or text.splitlines()[-5:]:
            report.say("  " + line)
        raise Failure(f"Verilator did not build the bench, see {work}/build.log")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST on a netlist and read its result pins.")
    parser.add_argument("--netlist", default=FINAL_NETLIST)
    parser.add_argument("--rtl", action="store_true", help="run the RTL of design.json instead of a netlist")
    parser.add_argument("--work", default=None, help="scratch folder, build/netlist_sim/mbist by default")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="sys_clk cycles allowed up to done")
    parser.add_argument("--hold-cycles", type=int, default=64, help="cycles the result must hold after done")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--output-delay", type=float, default=OUTPUT_DELAY_NS, help="ns on flop and latch outputs")
    arguments = parser.parse_args()
    if arguments.rtl:
        report.name = "mbist_rtl"
    work = arguments.work or f"{ROOT}/build/netlist_sim/{'mbist_rtl' if arguments.rtl else 'mbist'}"
    os.makedirs(work, exist_ok=True)
    limit = arguments.limit

    try:
        need_tools("iverilog", "vvp")
        for path in KIT_MODELS + [BENCH]:
            need_file(path, "model")
        if arguments.hold_cycles < 1:
            raise Failure("the result must be held for at least one cycle")

        # build the bench
        if arguments.rtl:
            report.say("RTL of design.json, with Verilator")
            image = build_rtl(work, arguments.timeout)
        else:
            netlist, wrappers = prepare_netlist(arguments.netlist, work, report, arguments.output_delay)
            image = build([BENCH, netlist, wrappers] + KIT_MODELS, "mbist_tb", work, report)

        # run the test
        trace = os.path.join(work, "operations.txt")
        if os.path.exists(trace):
            os.remove(trace)
        report.say(f"func mode, sys_clk 8.51 ns, mbist_en raised 40 cycles after reset, limit {limit} cycles")
        plusargs = [f"+trace={trace}", f"+limit={limit}", f"+hold_cycles={arguments.hold_cycles}"]
        if arguments.rtl:
            code, text = run([image] + plusargs, os.path.join(work, "sim.log"), arguments.timeout, report, echo=True)
            if code != 0:
                raise Failure(f"the simulation exited with {code}, see {work}/sim.log")
        else:
            text = simulate(image, plusargs, work, report, arguments.timeout)
        result = RESULT_LINE.search(text)
        if result is None:
            raise Failure("the bench wrote no result line, see the simulation log")
        operations = read_trace(trace)
    except Failure as failure:
        report.say(f"cannot run: {failure}")
        report.result(False, "n/a", limit)

    running, done = int(result.group(1)), int(result.group(2))
    status = result.group(3)
    held, hold_cycles, stray = int(result.group(4)), int(result.group(5)), int(result.group(6))
    failures = []

    # check done and the status word
    if running < 0:
        failures.append("fire_data[0] never went low after mbist_en, so the test never showed as running")
    elif done < 0:
        failures.append(f"no done within {limit + 200} cycles of mbist_en")
    else:
        report.say(f"done after {done} cycles, status fire_data[8:0] {status}")
        if done >= limit:
            failures.append(f"done after {done} cycles, not under the limit of {limit}")
        if status[-2] != "0":
            failures.append(f"fail bit fire_data[1] is {status[-2]}")
        if held != hold_cycles:
            failures.append(f"the result held for only {held} of {hold_cycles} cycles after done")
    if stray:
        failures.append(f"{stray} samples with fire_data[23:9], tx_clk or a strobe not low")

    # check each collar
    rows = []
    any_fail = False
    for index in range(len(COLLARS)):
        figures, problems = check_collar(index, operations[index], status)
        report.say(f"{figures['name']}: {describe(march_elements(operations[index]))}")
        rows.append((figures, problems))
        any_fail = any_fail or figures["bit"] != "0"
        failures.extend(problems)
    report.say(f"{'collar':<14} {'elements':>8} {'ops':>6} {'writes':>6} {'reads':>6} {'first':>6} {'last':>6} "
               f"{'done':>6} bit")
    for figures, problems in rows:
        report.say(f"{figures['name']:<14} {figures['elements']:>8} {figures['operations']:>6} {figures['writes']:>6} "
                   f"{figures['reads']:>6} {str(figures['first']):>6} {str(figures['last']):>6} "
                   f"{done if done >= 0 else 'none':>6} {figures['bit']}  {'PASS' if not problems else 'FAIL'}")
    if done >= 0 and status[-2] != ("1" if any_fail else "0"):
        failures.append(f"fire_data[1] is {status[-2]}, which does not match the collars' bits")
    report.say("expected March C- " + ", ".join(f"{direction} {signature}" for direction, signature in MARCH)
               + f", {WORDS} words each")

    for failure in failures:
        report.say(f"FAIL {failure}")
    report.result(not failures, done if done >= 0 else "none", limit)


if __name__ == "__main__":
    main()
