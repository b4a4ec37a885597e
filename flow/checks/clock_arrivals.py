#!/usr/bin/env python3
# Clock arrival spread

import argparse
import os
import re
import statistics
import subprocess
import sys

NAME = "clock_arrivals"
HERE = os.path.dirname(os.path.abspath(__file__))
SPEF_NAMES = {"slow": "slow_1p08V_125C.spef", "typ": "typ_1p20V_25C.spef", "fast": "fast_1p32V_m40C.spef"}
KINDS = ("flop", "latch", "sram")
UNANNOTATED_SHARE = 5.0
SHOWN = 10
PATTERNS = {
    "ARRIVAL": re.compile(r"^ARRIVAL (flop|latch|sram) (\S+) (-?\d+(?:\.\d+)?) (\S+)$"),
    "NETS": re.compile(r"^NETS (\d+) UNANNOTATED (\d+)$"),
    "SKIPPED": re.compile(r"^SKIPPED (\d+)$"),
    "CARRIER": re.compile(r"^CARRIER (buffer|inverter|gate|other) (\d+)$"),
    "ADDED": re.compile(r"^ADDED (hold|dlygate|clkbuf|clkload) (\d+)$"),
    "END": re.compile(r"^END$"),
}


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    sys.exit(0 if passed else 1)


def cannot_run(reason):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", f"{arguments.limit:g}")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def run_corner(corner):
    """Run one corner in its own session and return what it printed."""
    spef = os.path.join(arguments.parasitics, SPEF_NAMES[corner])
    for path in (arguments.db, spef, arguments.sdc):
        if not os.path.isfile(path):
            cannot_run(f"no file {path}")
    log = os.path.join(arguments.work, f"{corner}.log")
    environment = dict(os.environ, CHINOOK_CORNER=corner, CHINOOK_DB=arguments.db, CHINOOK_SDC=arguments.sdc,
                       CHINOOK_SPEF=spef, CHINOOK_VIEWS=arguments.views, TMPDIR="/tmp")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
               os.path.join(HERE, "clock_arrivals.tcl")]
    say(f"{corner}: reading {arguments.db} with {spef}, log {log}")
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout)
        except FileNotFoundError:
            cannot_run("no openroad on the path")
        except subprocess.TimeoutExpired:
            cannot_run(f"{corner}: openroad ran out of time ({arguments.timeout} s), see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if done.returncode != 0:
        cannot_run(f"{corner}: openroad exited with {done.returncode}, see {log}")

    found = {key: [] for key in PATTERNS}
    for number, line in enumerate(lines, start=1):
        if line.startswith("Error") or line.startswith("[ERROR"):
            cannot_run(f"{corner}: line {number} of {log}: {line}")
        key = line.split(" ", 1)[0]
        if key not in PATTERNS:
            continue
        match = PATTERNS[key].match(line)
        if not match:
            cannot_run(f"{corner}: unparsed line {number} of {log}: {line}")
        found[key].append(match.groups())
    if len(found["END"]) != 1:
        cannot_run(f"{corner}: the session did not finish, see {log}")
    for key in ("NETS", "SKIPPED"):
        if len(found[key]) != 1:
            cannot_run(f"{corner}: {len(found[key])} {key} lines in {log}")
    return found


def spread_of(values):
    return max(values) - min(values)


parser = argparse.ArgumentParser(description="sys_clk arrival spread at the register clock pins")
parser.add_argument("--db", default="build/flow/results/ihp-sg13g2/chinook/eco/6_final.odb")
parser.add_argument("--parasitics", default="build/signoff/chinook/parasitics",
                    help="folder with one SPEF per corner, named as sign-off names them")
parser.add_argument("--sdc", default="flow/sdc/chinook_func.sdc")
parser.add_argument("--views", default="build/flow/views", help="folder with the flow's SRAM Liberty")
parser.add_argument("--corners", default="slow,typ,fast")
parser.add_argument("--limit", type=float, default=0.5, help="register spread limit at the slow corner in ns")
parser.add_argument("--sram-early", type=float, default=1.5,
                    help="how far an SRAM clock pin may come before the registers' median, in ns")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each corner")
parser.add_argument("--work", default="build/checks/clock_arrivals")
arguments = parser.parse_args()

corners = [corner for corner in arguments.corners.split(",") if corner]
unknown = [corner for corner in corners if corner not in SPEF_NAMES]
if unknown:
    cannot_run(f"unknown corner {unknown[0]}, expected one of {', '.join(SPEF_NAMES)}")
if "slow" not in corners:
    cannot_run("the limit is set at the slow corner, which is not among the corners")
if "PDK_ROOT" not in os.environ:
    cannot_run("PDK_ROOT is not set")
os.makedirs(arguments.work, exist_ok=True)

# run the slow corner first, since the verdict rests on it
corners.sort(key=lambda corner: corner != "slow")
spreads = {}
for corner in corners:
    found = run_corner(corner)

    # check that the SPEF belongs to the database
    nets, unannotated = (int(value) for value in found["NETS"][0])
    share = 100.0 * unannotated / max(nets, 1)
    say(f"{corner}: {unannotated} of {nets} net drivers without parasitics ({share:.1f}%)")
    if share > UNANNOTATED_SHARE:
        cannot_run(f"{corner}: more than {UNANNOTATED_SHARE:g}% of the drivers lack parasitics; "
                   f"the SPEF does not match the database")

    arrivals = [(float(value), kind, pin, master) for kind, pin, value, master in found["ARRIVAL"]]
    if not arrivals:
        cannot_run(f"{corner}: no register clock pin sees sys_clk")
    say(f"{corner}: {len(arrivals)} clock pins see sys_clk, {found['SKIPPED'][0][0]} others only other clocks")

    # summarize each kind, then all together
    say(f"{corner}: {'kind':<6} {'count':>6} {'earliest':>9} {'median':>9} {'latest':>9} {'spread':>9}  (ns)")
    for kind in KINDS + ("all",):
        values = [arrival for arrival, its_kind, pin, master in arrivals if kind in ("all", its_kind)]
        if not values:
            say(f"{corner}: {kind:<6} {0:>6}")
            continue
        say(f"{corner}: {kind:<6} {len(values):>6} {min(values):>9.3f} {statistics.median(values):>9.3f} "
            f"{max(values):>9.3f} {spread_of(values):>9.3f}")
    if not any(kind == "flop" for arrival, kind, pin, master in arrivals):
        cannot_run(f"{corner}: no flip-flop among the clock pins")

    arrivals.sort()
    for arrival, kind, pin, master in reversed(arrivals[-SHOWN:]):
        say(f"{corner}: latest {arrival:.3f} ns {kind} {pin} ({master})")
    for arrival, kind, pin, master in arrivals[:3]:
        say(f"{corner}: earliest {arrival:.3f} ns {kind} {pin} ({master})")

    added = dict(found["ADDED"])
    carriers = dict(found["CARRIER"])
    say(f"{corner}: hold repair: {added.get('hold', '?')} instances named hold*, "
        f"{added.get('dlygate', '?')} sg13g2_dlygate* cells")
    say(f"{corner}: clock tree: {added.get('clkbuf', '?')} buffers named clkbuf_*, "
        f"{added.get('clkload', '?')} dummy loads named clkload*")
    say(f"{corner}: cells carrying sys_clk: {carriers.get('buffer', '?')} buffers, "
        f"{carriers.get('inverter', '?')} inverters, {carriers.get('gate', '?')} clock gates, "
        f"{carriers.get('other', '?')} others")
    registers = [arrival for arrival, kind, pin, master in arrivals if kind != "sram"]
    srams = [arrival for arrival, kind, pin, master in arrivals if kind == "sram"]
    spreads[corner] = (spread_of(registers), registers, srams)

# judge the registers' spread, and the SRAM clocks against the registers
# The SRAM clock pins may come early, which the read path's 6.4 ns clock to
# output at the slow corner uses, but no more than SRAM_EARLY before the
# registers' median and never after their latest arrival.
spread, registers, srams = spreads["slow"]
say(f"spread over the sys_clk register clock pins at the slow corner {spread:.3f} ns, limit {arguments.limit:g} ns")
passed = spread <= arguments.limit
if srams:
    early = statistics.median(registers) - min(srams)
    late = max(srams) - max(registers)
    say(f"SRAM clock pins: earliest {early:.3f} ns before the registers' median (limit {arguments.sram_early:g}), "
        f"latest {late:+.3f} ns after the latest register (limit 0)")
    passed = passed and early <= arguments.sram_early and late <= 0.0
result(passed, f"{spread:.3f}", f"{arguments.limit:g}")
