#!/usr/bin/env python3
# Timing with the metal fill

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

NAME = "fill_timing"
HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift", "mbist")
# Sign-off times each corner on one extraction whose C_UNIT line it sets to
# these scales, and the corner SPEFs here are written the same way.
SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
UNANNOTATED_SHARE = 5.0
PATTERNS = {
    "NETS": re.compile(r"^NETS (\d+) UNANNOTATED (\d+)$"),
    "WORST": re.compile(r"^WORST (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$"),
    "END": re.compile(r"^END$"),
}
started = time.time()


def say(text):
    print(f"{NAME}: {time.time() - started:5.0f} s  {text}", flush=True)


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure} 0")
    sys.exit(0 if passed else 1)


class Failure(Exception):
    pass


def cannot_run(reason):
    say(f"cannot run: {reason}")
    result(False, "n/a")


def run(title, command, log, environment=None, timeout=900):
    """Run one tool with its output in a log, and stop the check if it fails."""
    begun = time.time()
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, env=dict(os.environ, **(environment or {})), stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"{title}: no {command[0]} on the path")
        except subprocess.TimeoutExpired:
            raise Failure(f"{title}: out of time after {timeout} s, see {log}")
    if done.returncode != 0:
        raise Failure(f"{title}: exit {done.returncode}, see {log}")
    say(f"{title}: done in {time.time() - begun:.0f} s")


def openroad(script):
    return ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, script)]


def scale_spef(source, target, scale):
    """Copy a SPEF with the corner's scale on its C_UNIT line."""
    replaced = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if not replaced and line.startswith("*C_UNIT"):
                if line.split() != ["*C_UNIT", "1", "PF"]:
                    raise Failure(f"{source} has {line.strip()}, expected *C_UNIT 1 PF")
                line = f"*C_UNIT {scale:g} PF\n"
                replaced = True
            out.write(line)
    if not replaced:
        raise Failure(f"no *C_UNIT line in {source}")


def time_corner(kind, mode, corner):
    """Time one mode and corner in its own session and read what it printed."""
    title = f"{kind} {mode} {corner}"
    log = os.path.join(arguments.out, f"{kind}_{mode}_{corner}.log")
    ends = os.path.join(arguments.out, f"{kind}_{mode}_{corner}.ends")
    environment = {"CHINOOK_CORNER": corner, "CHINOOK_DB": arguments.db,
                   "CHINOOK_SDC": f"flow/sdc/chinook_{mode}.sdc", "CHINOOK_VIEWS": arguments.views,
                   "CHINOOK_SPEF": os.path.join(arguments.out, f"{kind}_{corner}.spef"), "CHINOOK_ENDS": ends}
    if os.path.exists(ends):
        os.remove(ends)
    run(title, openroad("fill_timing.tcl"), log, environment, arguments.timeout)

    found = {key: [] for key in PATTERNS}
    with open(log) as handle:
        for number, line in enumerate(handle.read().splitlines(), start=1):
            if line.startswith("Error") or line.startswith("[ERROR"):
                raise Failure(f"{title}: line {number} of {log}: {line}")
            key = line.split(" ", 1)[0]
            if key in PATTERNS:
                match = PATTERNS[key].match(line)
                if not match:
                    raise Failure(f"{title}: unparsed line {number} of {log}: {line}")
                found[key].append(match.groups())
    if len(found["END"]) != 1 or len(found["NETS"]) != 1 or len(found["WORST"]) != 2:
        raise Failure(f"{title}: the session did not report every figure, see {log}")
    nets, unannotated = (int(value) for value in found["NETS"][0])
    if 100.0 * unannotated > UNANNOTATED_SHARE * nets:
        raise Failure(f"{title}: {unannotated} of {nets} drivers lack parasitics, so the SPEF is not the database's")

    slacks = {"setup": {}, "hold": {}}
    if not os.path.isfile(ends):
        raise Failure(f"{title}: no endpoint list {ends}")
    with open(ends) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in slacks:
                raise Failure(f"{title}: unparsed line {number} of {ends}: {line.strip()}")
            check, value, pin = fields[0], float(fields[1]), fields[2]
            slacks[check][pin] = min(value, slacks[check].get(pin, value))
    worst = {check: (float(value), start, end) for check, value, start, end in found["WORST"]}
    return worst, slacks


parser = argparse.ArgumentParser(description="worst slack of every mode and corner with the GDS fill extracted")
parser.add_argument("--db", required=True, help="final database")
parser.add_argument("--gds", required=True, help="the filled GDS streamed from it")
parser.add_argument("--views", default="build/flow/views", help="folder with the flow's SRAM Liberty")
parser.add_argument("--out", default="build/fill_timing")
parser.add_argument("--modes", default=",".join(MODES))
parser.add_argument("--corners", default=",".join(SCALES))
parser.add_argument("--compare", action="store_true", help="also time the extraction without fill")
parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one core each")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
arguments = parser.parse_args()


def main():
    # check the inputs
    modes = [mode for mode in arguments.modes.split(",") if mode]
    corners = [corner for corner in arguments.corners.split(",") if corner]
    if not modes or not corners:
        cannot_run("no mode or no corner given")
    for corner in corners:
        if corner not in SCALES:
            cannot_run(f"unknown corner {corner}, expected one of {', '.join(SCALES)}")
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            cannot_run(f"{name} is not set")
    layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    needed = [arguments.db, arguments.gds, layer_map] + [f"flow/sdc/chinook_{mode}.sdc" for mode in modes]
    for path in needed:
        if not os.path.isfile(path):
            cannot_run(f"no file {path} (run from the project root)")
    arguments.db = os.path.abspath(arguments.db)
    arguments.views = os.path.abspath(arguments.views)
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    say(f"{arguments.db} with the fill of {arguments.gds}, work in {arguments.out}")

    # take the fill rectangles from the GDS
    shapes = os.path.join(arguments.out, "fill_shapes.txt")
    run("fill shapes", ["klayout", "-b", "-r", os.path.join(HERE, "fill_shapes.py"), "-rd", f"input={arguments.gds}",
                        "-rd", f"output={shapes}", "-rd", f"layer_map={layer_map}"],
        os.path.join(arguments.out, "fill_shapes.log"), timeout=arguments.timeout)

    # extract with and without the fill
    kinds = ["unfilled", "filled"] if arguments.compare else ["filled"]
    extractions = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(kinds)))) as pool:
        for kind in kinds:
            environment = {"CHINOOK_DB": arguments.db, "CHINOOK_SPEF": os.path.join(arguments.out, f"{kind}.spef"),
                           "CHINOOK_FILL": shapes if kind == "filled" else ""}
            extractions.append(pool.submit(run, f"extraction {kind}", openroad("fill_extract.tcl"),
                                           os.path.join(arguments.out, f"extract_{kind}.log"), environment,
                                           2 * arguments.timeout))
    for extraction in extractions:
        extraction.result()
    for kind in kinds:
        raw = os.path.join(arguments.out, f"{kind}.spef")
        if not os.path.isfile(raw):
            cannot_run(f"extraction {kind} wrote no {raw}")
        for corner in corners:
            scale_spef(raw, os.path.join(arguments.out, f"{kind}_{corner}.spef"), SCALES[corner])
        say(f"{kind}: SPEF for {', '.join(corners)}")

    # time every mode and corner
    jobs = [(kind, mode, corner) for kind in kinds for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {job: pool.submit(time_corner, *job) for job in jobs}
    timed = {job: future.result() for job, future in futures.items()}

    # compare the slacks endpoint by endpoint
    # The largest loss at any endpoint bounds what fill can take from a path, and
    # that is the margin the repair stages must keep.
    rows = []
    losses = {}
    for mode in modes:
        for corner in corners:
            after, after_ends = timed[("filled", mode, corner)]
            row = [mode, corner]
            for check in ("setup", "hold"):
                if arguments.compare:
                    before, before_ends = timed[("unfilled", mode, corner)]
                    common = set(before_ends[check]) & set(after_ends[check])
                    if not common:
                        cannot_run(f"{mode} {corner}: no {check} endpoint in both runs")
                    loss = max(before_ends[check][pin] - after_ends[check][pin] for pin in common)
                    gain = max(after_ends[check][pin] - before_ends[check][pin] for pin in common)
                    losses.setdefault((corner, check), []).append(loss)
                    row += [before[check][0], after[check][0], loss, gain]
                else:
                    row += [after[check][0]]
            rows.append(row)

    with open(os.path.join(arguments.out, "slack.tsv"), "w") as table:
        if arguments.compare:
            heads = ["mode", "corner", "setup_before", "setup_after", "setup_largest_loss", "setup_largest_gain",
                     "hold_before", "hold_after", "hold_largest_loss", "hold_largest_gain"]
        else:
            heads = ["mode", "corner", "setup", "hold"]
        table.write("\t".join(heads) + "\n")
        for row in rows:
            table.write("\t".join(value if isinstance(value, str) else f"{value:.4f}" for value in row) + "\n")

    say("worst slack in ns" + (", before and after the fill, with the largest loss and gain at one endpoint"
                               if arguments.compare else " with the fill"))
    for row in rows:
        if arguments.compare:
            mode, corner, setup_before, setup_after, setup_loss, setup_gain, hold_before, hold_after, hold_loss, \
                hold_gain = row
            say(f"  {mode:6} {corner:5} setup {setup_before:7.3f} -> {setup_after:7.3f} (loss {setup_loss:.3f}, "
                f"gain {setup_gain:.3f})  hold {hold_before:7.3f} -> {hold_after:7.3f} (loss {hold_loss:.3f}, "
                f"gain {hold_gain:.3f})")
        else:
            mode, corner, setup, hold = row
            say(f"  {mode:6} {corner:5} setup {setup:7.3f}  hold {hold:7.3f}")
    for (corner, check), values in sorted(losses.items()):
        say(f"  largest {check} loss at the {corner} corner {max(values):.3f} ns")
    for mode in modes:
        for corner in corners:
            after, _ = timed[("filled", mode, corner)]
            for check in ("setup", "hold"):
                value, start, end = after[check]
                say(f"  worst {check} {mode} {corner} with fill {value:.3f} ns: {start} -> {end}")

    # judge the filled layout alone
    worst = min(min(after["setup"][0], after["hold"][0]) for (kind, _, _), (after, _) in timed.items()
                if kind == "filled")
    failing = [f"{mode} {corner} {check}" for (kind, mode, corner), (after, _) in timed.items()
               for check in ("setup", "hold") if kind == "filled" and after[check][0] < 0]
    for item in failing:
        say(f"negative slack with fill: {item}")
    result(not failing, f"{worst:.4f}")


try:
    main()
except Failure as failure:
    cannot_run(str(failure))
