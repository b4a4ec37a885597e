#!/usr/bin/env python3
# Idle against print power
#
# Usage: python3 flow/checks/idle_power.py [--no-print-check | --own-print] [--limit 15]
#            [--signoff DIR] [--root DIR] [--design JSON] [--db ODB] [--netlist V]
#            [--spef SPEF] [--sdc SDC] [--plusargs ARGS] [--lib LIB ...] [--model V ...]
#            [--work DIR]
# Run it from the repository root after a sign-off run that included power.
# The print window's standard-cell power is read from the sign-off output
# (power/instances.tsv). The idle window's is computed here: the bench runs
# on the final netlist in Verilator, once to read its FIGURE lines and once
# more to trace the idle window, and OpenROAD reads that trace with the SPEF.
# The print window is analysed here too, unless --no-print-check, and the
# check fails if that figure and sign-off's differ by more than 10%. With
# --own-print no sign-off output is read and the print window analysed here
# is the reference, so that a synthesized netlist can be compared before
# layout (--spef none). Macros and pads are left out of every figure.

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys

NAME = "idle_power"
RESULTS = "build/flow/results/ihp-sg13g2/chinook/base"
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
STD_LIB = f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
LIBS = [
    STD_LIB,
    f"{PDK}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"{PDK}/sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib",
]
MODELS = [
    f"{PDK}/sg13g2_sram/verilog/{SRAM}.v",
    f"{PDK}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
ANNOTATED_MIN = 95.0
PRINT_AGREEMENT = 10.0

# The Liberty gates have statetables that Yosys does not read, so they are
# modelled here: the latch is open while CLK is low.
CLOCK_GATES = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The wrapper traces one window of the run and ends it there. The marker
# changes at both ends, so the trace spans exactly the window.
WRAPPER = """`timescale {timescale}
module trace_top;
  {bench} bench ();
  real start_ns;
  real stop_ns;
  string file_name;
  reg marker = 1'b0;
  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns) && $value$plusargs("trace_stop_ns=%f", stop_ns)
        && $value$plusargs("trace_file=%s", file_name)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, trace_top);
      marker = 1'b1;
      #(stop_ns - start_ns);
      marker = 1'b0;
      #0;
      $dumpflush;
      $finish;
    end
  end
endmodule
"""

# One power session. OpenSTA gives a pin on a clock network its clock's
# activity, whatever the trace says, so the clocks are deleted once the
# trace is read. A gated or stopped clock then counts as it ran.
SESSION = r"""
read_db {db}
foreach lib {libs} {
  read_liberty $lib
}
read_sdc {sdc}
read_spef {spef}
read_vcd -scope trace_top/bench/dut {vcd}
foreach clk [all_clocks] {
  if {[get_property $clk is_generated]} {
    delete_generated_clock $clk
  }
}
delete_clock [all_clocks]

# fill in the nets that read_vcd misses
# A scalar net whose name ends in a bit index, such as an SRAM's read data
# after synthesis, is looked up as a bus bit and not found. Its activity is
# counted from the same trace beforehand.
set counts [dict create]
set handle [open {counts}]
while {[gets $handle line] >= 0} {
  lassign $line name density duty
  dict set counts $name [list $density $duty]
}
close $handle

# Collect first and set afterwards, since every setting makes the next
# query propagate the activity again.
set origins [dict create]
set unknown {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {[$pin is_pwr_gnd] || $net in {"" NULL}} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "unknown" && [dict exists $counts [get_full_name $net]]} {
      lappend unknown $pin [get_full_name $net]
    } else {
      dict incr origins $origin
    }
  }
}
foreach {pin name} $unknown {
  lassign [dict get $counts $name] density duty
  set_power_activity -pins $pin -density $density -duty $duty
  dict incr origins counted
}
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}

set table [open {table} w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "END"
"""


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    sys.exit(0 if passed else 1)


def cannot_run(reason):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", f"{arguments.limit:g}%")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            cannot_run(f"{command[0]} ran out of time, see {log}")
    with open(log) as handle:
        text = handle.read()
    return done.returncode, text


def std_cells(lib_path):
    with open(lib_path) as handle:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M))


def sum_table(path, standard):
    """Sum a power table by kind; every line must parse."""
    totals = {"standard": 0.0, "other": 0.0}
    counts = {"standard": 0, "other": 0}
    others = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            cannot_run(f"{path} has the header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                cannot_run(f"unparsed line {number} of {path}: {line.strip()}")
            try:
                total = float(fields[5])
            except ValueError:
                cannot_run(f"unparsed line {number} of {path}: {line.strip()}")
            if math.isnan(total):
                cannot_run(f"line {number} of {path} gives no power: {line.strip()}")
            kind = "standard" if fields[1] in standard else "other"
            if kind == "other":
                others.add(fields[1])
            totals[kind] += total
            counts[kind] += 1
    if counts["standard"] == 0:
        cannot_run(f"{path} lists no standard cell")
    return totals, counts, others


def count_trace(vcd_path, scope, start_ns, stop_ns, counts_path):
    """Count toggles and high time of the scalar nets named like bus bits."""
    wanted = scope.split("/")
    stack = []
    names = {}
    scale = None
    with open(vcd_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]).replace("$end", "").strip() or next(handle).strip()
                match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
                if not match:
                    cannot_run(f"unparsed timescale '{text}' in {vcd_path}")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                scale = int(match.group(1)) * unit
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if stack == wanted and words[2] == "1" and re.search(r"\[\d+\]$", words[4]):
                    names.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            cannot_run(f"{vcd_path} has no timescale")

        # walk the changes of those nets
        value = {}
        since = {}
        toggles = dict.fromkeys(names, 0)
        high = dict.fromkeys(names, 0)
        time = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in names:
                    old = value.get(code)
                    if old == "1":
                        high[code] += time - since[code]
                    if old is not None and old != head:
                        toggles[code] += 1
                    value[code] = head
                    since[code] = time

    # close the window at its end
    span_ns = stop_ns - start_ns
    end = round(stop_ns / scale)
    with open(counts_path, "w") as out:
        for code, aliases in names.items():
            if value.get(code) == "1":
                high[code] += end - since[code]
            density = toggles[code] / span_ns
            duty = min(1.0, high[code] * scale / span_ns)
            for name in aliases:
                out.write(f"{{{name}}} {density:.6g} {duty:.6g}\n")
    return len(names)


def analyse(window, start_ns, stop_ns):
    """Trace one window of the run and compute its power per instance."""
    vcd = os.path.join(work, f"{window}.vcd")
    counts = os.path.join(work, f"{window}.counts")
    table = os.path.join(work, f"{window}.tsv")
    say(f"{window}: tracing {start_ns:.1f} to {stop_ns:.1f} ns")
    command = [simulator] + plusargs + [f"+trace_start_ns={start_ns}", f"+trace_stop_ns={stop_ns}",
                                        f"+trace_file={vcd}"]
    code, text = run(command, os.path.join(work, f"{window}_run.log"), cwd=arguments.root)
    if code != 0 or not os.path.isfile(vcd):
        cannot_run(f"the traced run of the {window} window failed, see {work}/{window}_run.log")
    say(f"{window}: trace of {os.path.getsize(vcd) / 1e6:.1f} MB")
    nets = count_trace(vcd, "trace_top/bench/dut", start_ns, stop_ns, counts)
    say(f"{window}: {nets} scalar nets named like bus bits counted apart")

    script = SESSION
    if spef == "none":
        script = script.replace("read_spef {spef}\n", "")
    for key, value in (("db", arguments.db), ("sdc", arguments.sdc), ("spef", spef), ("vcd", vcd),
                       ("counts", counts), ("table", table)):
        script = script.replace("{" + key + "}", "{" + os.path.abspath(value) + "}")
    script = script.replace("{libs}", "{" + " ".join(os.path.abspath(lib) for lib in libs) + "}")
    path = os.path.join(work, f"{window}_power.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    say(f"{window}: power analysis in OpenROAD")
    code, text = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.abspath(path)],
                     os.path.join(work, f"{window}_power.log"), cwd=arguments.root)
    lines = text.splitlines()
    if code != 0 or "END" not in lines:
        errors = [line for line in lines if "Error" in line or "ERROR" in line]
        cannot_run(f"the {window} power session stopped ({errors[0] if errors else 'see ' + path})")
    origins = {}
    for line in lines:
        match = re.match(r"^ORIGIN (\S+) (\d+)$", line)
        if match:
            origins[match.group(1)] = int(match.group(2))
    pins = sum(origins.values())
    if pins == 0:
        cannot_run(f"the {window} session reports no pin")
    traced = origins.get("vcd", 0) + origins.get("counted", 0)
    share = 100.0 * traced / pins
    say(f"{window}: activity origins " + ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items())))
    say(f"{window}: {share:.1f}% of {pins} pins annotated from the trace")
    if origins.get("clock", 0):
        cannot_run(f"{origins['clock']} pins keep a clock's activity in the {window} window")
    if share < ANNOTATED_MIN:
        cannot_run(f"only {share:.1f}% of the pins are annotated in the {window} window, at least {ANNOTATED_MIN:g} wanted")
    totals, counts_by_kind, others = sum_table(table, standard)
    say(f"{window}: standard cells {totals['standard'] * 1e3:.4f} mW over {counts_by_kind['standard']} instances, "
        f"{totals['other'] * 1e3:.4f} mW in {counts_by_kind['other']} others")
    return totals["standard"]


parser = argparse.ArgumentParser(description="idle against print standard-cell power")
parser.add_argument("--limit", type=float, default=15.0, help="idle power limit, percent of print power")
parser.add_argument("--signoff", default="build/signoff/chinook")
parser.add_argument("--root", default=".")
parser.add_argument("--design", default="design.json")
parser.add_argument("--db", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
parser.add_argument("--spef", default=None, help="SPEF, or none for a preview without parasitics")
parser.add_argument("--sdc", default="flow/sdc/chinook_func.sdc")
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--model", action="append", default=None)
parser.add_argument("--work", default="build/checks/idle_power")
parser.add_argument("--no-print-check", action="store_true", help="skip the print window here")
parser.add_argument("--own-print", action="store_true",
                    help="analyse the print window here and take it as the reference, without sign-off output")
arguments = parser.parse_args()
if arguments.own_print and arguments.no_print_check:
    parser.error("--own-print needs the print window, so it excludes --no-print-check")

# find the inputs
libs = arguments.lib or LIBS
models = MODELS if arguments.model is None else arguments.model
spef = arguments.spef
if spef is None:
    spef = os.path.join(arguments.signoff, "parasitics/typ_1p20V_25C.spef")
    if not os.path.isfile(spef):
        spef = f"{RESULTS}/6_final.spef"
report_path = os.path.join(arguments.signoff, "report.json")
instances_path = os.path.join(arguments.signoff, "power/instances.tsv")
for tool in ("verilator", "yosys", "openroad"):
    if shutil.which(tool) is None:
        cannot_run(f"no {tool} on PATH")
if spef == "none":
    say("note: no SPEF, so wire loads are left out and the figures are only a preview")
signoff_files = [] if arguments.own_print else [report_path, instances_path]
for path in [arguments.design, arguments.db, arguments.netlist, arguments.sdc] + signoff_files \
        + libs + models + ([] if spef == "none" else [spef]):
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")
std_lib = next((lib for lib in libs if "stdcell" in os.path.basename(lib)), None)
if std_lib is None:
    cannot_run("no standard-cell Liberty among the libraries")
standard = std_cells(std_lib)
if not standard:
    cannot_run(f"no cell in {std_lib}")
say(f"netlist {arguments.netlist}, database {arguments.db}")
say(f"SPEF {spef}, SDC {arguments.sdc}")
say(f"Liberty {' '.join(os.path.basename(lib) for lib in libs)}")

# read the sign-off power of the print window
if arguments.own_print:
    say("print window analysed here, no sign-off output read")
else:
    with open(report_path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            cannot_run(f"{report_path} does not parse: {error}")
    figures = report.get("figures", {})
    power_check = report.get("checks", {}).get("power")
    if power_check is None:
        cannot_run(f"{report_path} has no power check")
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            cannot_run(f"{report_path} has no figure {key}")
    say(f"sign-off power {figures['power_mw']:.4f} mW over a window of {figures['workload_ns']:.1f} ns, "
        f"from {report_path}")
    totals, counts, others = sum_table(instances_path, standard)
    print_reference = totals["standard"]
    say(f"sign-off print window: standard cells {print_reference * 1e3:.4f} mW over {counts['standard']} instances, "
        f"{totals['other'] * 1e3:.4f} mW left out in {counts['other']} macros and pads "
        f"({', '.join(sorted(others)[:6])}{', ...' if len(others) > 6 else ''})")
    if print_reference <= 0:
        cannot_run("the print window's standard-cell power is not positive")

# read the bench from the design description
with open(arguments.design) as handle:
    design = json.load(handle)
bench = design.get("bench") or {}
if not bench.get("top") or not bench.get("files"):
    cannot_run(f"{arguments.design} names no bench")
clocks = design.get("clocks") or []
if not clocks or not clocks[0].get("period_ns"):
    cannot_run(f"{arguments.design} gives no clock period")
plusargs = arguments.plusargs.split() + [f"+period_ns={clocks[0]['period_ns']}"]
root = arguments.root
bench_files = [os.path.join(root, path) for path in bench["files"]]

# The bench may import packages of the RTL, which the netlist lacks.
packages = []
for path in design.get("files", []):
    with open(os.path.join(root, path)) as handle:
        if re.search(r"^\s*package\s+\w+\s*;", handle.read(), re.M):
            packages.append(os.path.join(root, path))
bench_files = packages + bench_files
for path in bench_files:
    if not os.path.isfile(path):
        cannot_run(f"no bench file {path}")

# build the bench on the final netlist
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
cells_path = os.path.join(work, "cells.v")
liberty_cells = [lib for lib in libs if lib.endswith(".lib") and "sram" not in os.path.basename(lib).lower()
                 and SRAM not in os.path.basename(lib)]
code, text = run(["yosys", "-q", "-p", "; ".join([f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}"
                                                   for lib in liberty_cells] + [f"write_verilog -noattr {cells_path}"])],
                 os.path.join(work, "cells.log"))
if code != 0:
    cannot_run(f"Yosys did not write the cell models, see {work}/cells.log")
with open(cells_path, "a") as handle:
    handle.write(CLOCK_GATES)
with open(os.path.join(work, "trace_top.sv"), "w") as handle:
    handle.write(WRAPPER.replace("{timescale}", bench.get("timescale", "1ns/1ps")).replace("{bench}", bench["top"]))

sources = [os.path.join(work, "trace_top.sv")] + bench_files + [arguments.netlist, cells_path] + models
command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
           "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "trace_top", "-j", str(os.cpu_count() or 4),
           "--Mdir", os.path.join(work, "obj"), "-o", "bench"]
command += [f"-I{os.path.join(root, path)}" for path in bench.get("inc", [])]
command += [f"-D{name}" for name in bench.get("defines", [])]
command += [os.path.abspath(path) for path in sources]
stamp = hashlib.sha256(" ".join(command).encode())
for path in sources:
    with open(path, "rb") as handle:
        stamp.update(handle.read())
stamp_path = os.path.join(work, "obj", "stamp")
simulator = os.path.join(work, "obj", "bench")
if os.path.isfile(simulator) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp.hexdigest():
    say(f"bench on the netlist already built in {work}/obj")
else:
    say(f"building the bench on the netlist with Verilator in {work}/obj")
    code, text = run(command, os.path.join(work, "build.log"), cwd=root)
    if code != 0 or not os.path.isfile(simulator):
        cannot_run(f"Verilator did not build the bench, see {work}/build.log")
    with open(stamp_path, "w") as handle:
        handle.write(stamp.hexdigest())

# run once for the windows
say(f"running {bench['top']} {' '.join(plusargs)} on the netlist")
code, text = run([simulator] + plusargs, os.path.join(work, "run.log"), cwd=root)
lines = text.splitlines()
if code != 0 or not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
    cannot_run(f"the bench does not pass on the netlist, see {work}/run.log")
values = {}
for line in lines:
    match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
    if match:
        try:
            values[match.group(1)] = float(match.group(2))
        except ValueError:
            cannot_run(f"unparsed FIGURE line in {work}/run.log: {line.strip()}")
for key in ("print_start_ns", "print_end_ns", "idle_start_ns", "idle_end_ns"):
    if key not in values:
        cannot_run(f"the run prints no FIGURE {key}")
print_window = (values["print_start_ns"], values["print_end_ns"])
idle_window = (values["idle_start_ns"], values["idle_end_ns"])
say(f"print window {print_window[0]:.1f} to {print_window[1]:.1f} ns, idle window {idle_window[0]:.1f} "
    f"to {idle_window[1]:.1f} ns")
if print_window[1] <= print_window[0] or idle_window[1] <= idle_window[0]:
    cannot_run("a window is empty")
print_span = print_window[1] - print_window[0]
if not arguments.own_print and abs(print_span - figures["workload_ns"]) > 0.01 * figures["workload_ns"]:
    cannot_run(f"the netlist run's print window ({print_span:.1f} ns) is not sign-off's ({figures['workload_ns']:.1f} ns)")

# analyse the windows
idle = analyse("idle", *idle_window)
if arguments.own_print:
    print_reference = analyse("print", *print_window)
    if print_reference <= 0:
        cannot_run("the print window's standard-cell power is not positive")
elif not arguments.no_print_check:
    print_own = analyse("print", *print_window)
    difference = 100.0 * (print_own - print_reference) / print_reference
    say(f"print window here {print_own * 1e3:.4f} mW, sign-off {print_reference * 1e3:.4f} mW ({difference:+.1f}%)")
    if abs(difference) > PRINT_AGREEMENT:
        cannot_run(f"the print window here differs from sign-off's by {difference:+.1f}%, "
                   f"more than {PRINT_AGREEMENT:g}%")

ratio = 100.0 * idle / print_reference
source = " (print analysed here)" if arguments.own_print else ""
say(f"idle {idle * 1e3:.4f} mW against print {print_reference * 1e3:.4f} mW{source}: {ratio:.2f}%, "
    f"limit {arguments.limit:g}%")
result(ratio < arguments.limit, f"{ratio:.2f}%", f"{arguments.limit:g}%")
