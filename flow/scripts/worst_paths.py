#!/usr/bin/env python3
# Worst setup and hold paths of a sign-off run

import argparse
import json
import re
import sys
from pathlib import Path

# the binding corner first, then the typical one if the run has it
CHECKS = {"setup": ("max", ["slow", "typical"]), "hold": ("min", ["fast", "typical"])}
PIN_ROW = re.compile(r"\s[\^v] (\S+) \((\S+)\)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("output", help="sign-off output folder")
parser.add_argument("rst", help="document to write, under runs/")
parser.add_argument("--title", help="title of the document")
parser.add_argument("--lines", type=int, default=40, help="longest excerpt")
arguments = parser.parse_args()
output = Path(arguments.output)
problems = []


class Unparsed(Exception):
    pass


def problem(text):
    problems.append(text)
    print(f"worst_paths: FAIL {text}", flush=True)


def field(lines, label):
    # join a header field with its continuation lines
    for index, line in enumerate(lines):
        if line.startswith(label + ":"):
            text = line[len(label) + 1:].strip()
            for more in lines[index + 1:]:
                if not more.startswith(" ") or not more.strip():
                    break
                text += " " + more.strip()
            return text
    raise Unparsed(f"no {label} line")


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text.strip("\n"))
    if not text.strip() or not blocks[0].startswith("Startpoint: "):
        raise Unparsed("no path")
    for block in blocks:
        lines = block.rstrip("\n").split("\n")
        slack = [line for line in lines if re.search(r"\sslack \((MET|VIOLATED)\)", line)]
        if len(slack) != 1:
            raise Unparsed(f"a path with {len(slack)} slack lines")
        yield {"lines": lines, "slack": float(slack[0].split()[0]),
               "start": field(lines, "Startpoint"), "end": field(lines, "Endpoint"),
               "group": field(lines, "Path Group"), "type": field(lines, "Path Type")}


def excerpt(path):
    lines = path["lines"]
    start = path["start"].split()[0]
    try:
        heading = next(index for index, line in enumerate(lines) if line.startswith("Fanout") or "Description" in line)
        arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required = next(index for index, line in enumerate(lines) if line.strip().endswith("data required time"))
    except StopIteration:
        raise Unparsed("a path without its column heading, arrival or required time")
    slack = next(line for line in lines if re.search(r"\sslack \(", line))
    launch = lines[heading + 2:arrival + 1]
    capture = [line for line in lines[arrival + 1:required + 1] if line.strip()]
    if len(launch) < 2 or not capture:
        raise Unparsed("a path without its launch or capture lines")

    # fold the launch clock network up to the startpoint's clock pin
    body, arrival_line = launch[:-1], launch[-1]
    pin = next((index for index, line in enumerate(body)
                if PIN_ROW.search(line) and PIN_ROW.search(line).group(1).startswith(start + "/")), None)
    column = " " * max(lines[heading].find("Description"), 4)
    if pin is not None:
        network = [line for line in body[1:pin] if "clock source latency" not in line]
        prefix = [body[0]] + ([f"{column}[{len(network)} clock network lines]"] if len(network) > 1 else network) + [body[pin]]
        data = body[pin + 1:]
    else:
        first = next((index for index, line in enumerate(body) if PIN_ROW.search(line)), len(body))
        prefix, data = body[:first], body[first:]
    prefix = [line for line in prefix if "clock source latency" not in line]

    # fold the capture clock network up to its last pin
    rows = [index for index, line in enumerate(capture) if PIN_ROW.search(line)]
    if len(rows) > 1 and rows == list(range(rows[0], rows[-1] + 1)):
        capture = capture[:rows[0]] + [f"{column}[{len(rows) - 1} clock network lines]"] + capture[rows[-1]:]
    capture = [line for line in capture if "clock source latency" not in line]

    # trim a long data path in its middle
    room = arguments.lines - (5 + 2 + len(prefix) + 1 + 1 + len(capture) + 1) - 1
    if len(data) > room > 1:
        head = room // 2
        data = data[:head] + [f"{column}[{len(data) - room} more data path lines]"] + data[len(data) - (room - head):]

    header = [f"Startpoint: {path['start']}", f"Endpoint: {path['end']}",
              f"Path Group: {path['group']}", f"Path Type: {path['type']}", ""]
    return header + lines[heading:heading + 2] + prefix + data + [arrival_line, ""] + capture + [slack]


def sessions():
    # the role of each corner comes from the session's own variables
    found = {}
    for folder in sorted(folder for folder in (output / "timing").glob("*/*") if folder.is_dir()):
        script = folder / "sta.tcl"
        match = re.search(r'"SIGNOFF_ROLE" "(\w+)"', script.read_text()) if script.is_file() else None
        if not match:
            problem(f"{folder.relative_to(output)} has no sta.tcl that names its SIGNOFF_ROLE")
            continue
        found.setdefault(folder.parent.name, {})[match.group(1)] = folder
    return found


# read the run's figures and sessions
try:
    report = json.loads((output / "report.json").read_text())
    figures = report["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"worst_paths: FAIL cannot read the run's figures: {type(error).__name__}: {error}")
found = sessions()
if not found:
    sys.exit(f"worst_paths: FAIL no timing sessions under {output / 'timing'}")
corner_names = {folder.name for roles in found.values() for folder in roles.values()}
modes = []
for key in figures:
    for corner in corner_names:
        pair = key[len("setup_slack_"):-len("_ns")] if key.startswith("setup_slack_") else ""
        if pair.endswith("_" + corner) and pair[:-len(corner) - 1] not in modes:
            modes.append(pair[:-len(corner) - 1])
for mode in modes:
    if mode not in found:
        problem(f"mode {mode} has slack figures in the run but no timing/{mode} sessions")
modes = [mode for mode in modes if mode in found] + sorted(set(found) - set(modes))

# extract the worst path of each mode, check and corner
chosen = []
notes = []
for mode in modes:
    roles = found[mode]
    for check, (side, wanted) in CHECKS.items():
        if wanted[0] not in roles:
            problem(f"{mode}: no {wanted[0]} corner for {check}")
        for role in wanted:
            if role not in roles:
                continue
            folder = roles[role]
            name = f"{mode}/{folder.name}/{check}.rpt"
            print(f"worst_paths: reading {name}", flush=True)
            try:
                every = list(paths(folder / f"{check}.rpt"))
                worst = min(every, key=lambda path: path["slack"])
                if worst["type"] != side:
                    raise Unparsed(f"path type {worst['type']}, not {side}")
                lines = excerpt(worst)
                worst_rows = [row for row in (line.rstrip("\n").split("\t") for line in open(folder / "sta.tsv"))
                              if row[0] == "worst" and row[1] == side]
            except (OSError, Unparsed, ValueError) as error:
                problem(f"{name} is missing or unparsed: {type(error).__name__}: {error}")
                continue

            # match the run's own worst slack
            if len(worst_rows) != 1:
                problem(f"{mode}/{folder.name}: sta.tsv has {len(worst_rows)} worst {side} rows")
                continue
            session_worst = float(worst_rows[0][2])
            if abs(session_worst - worst["slack"]) > 0.00006:
                problem(f"{name}: worst path {worst['slack']:.4f} ns, the session's worst slack {session_worst:.6f} ns")
                continue
            figure = figures.get(f"{check}_slack_{mode}_{folder.name}_ns")
            if figure is not None and abs(figure - session_worst) > 0.000001:
                problem(f"{name}: the session's worst slack {session_worst:.6f} ns, the run's figure {figure:.6f} ns")
                continue
            chosen.append({"mode": mode, "check": check, "corner": folder.name, "path": worst,
                           "lines": lines, "count": len(every)})
            print(f"worst_paths: {mode} {check} at {folder.name}: {worst['slack']:.4f} ns, "
                  f"{worst['start'].split()[0]} to {worst['end'].split()[0]}, {len(lines)} lines", flush=True)

        # note a corner that binds tighter than the expected one
        slacks = {folder.name: figures.get(f"{check}_slack_{mode}_{folder.name}_ns") for folder in roles.values()}
        slacks = {corner: value for corner, value in slacks.items() if value is not None}
        if wanted[0] in roles and slacks:
            tightest = min(slacks, key=slacks.get)
            if tightest != roles[wanted[0]].name:
                notes.append(f"Note that {check} in {mode} is tightest at {tightest} ({slacks[tightest]:.4f} ns), "
                             f"which this record does not excerpt.")

if problems:
    sys.exit(f"worst_paths: FAIL {len(problems)} problems, {arguments.rst} not written")


def escape(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


# write the document
depths = set()
for roles in found.values():
    for folder in roles.values():
        match = re.search(r"report_checks [^\n]*-group_path_count (\d+)", (folder / "sta.tcl").read_text())
        depths.add(match.group(1) if match else "")
listed = f"the {depths.pop()} worst paths" if len(depths) == 1 and "" not in depths else "the worst paths"
title = arguments.title or f"Worst paths of the sign-off run in {output.name}"
command = f"python3 flow/scripts/worst_paths.py {output} {arguments.rst}"
if arguments.title:
    command += f" --title '{arguments.title}'"
text = [title, "=" * len(title), "",
        f"This record holds the worst setup and hold path of each mode in the sign-off run at ``{output}`` "
        f"(signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}). "
        "Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. "
        f"Every excerpt is cut from the session's own setup or hold report, which lists {listed} of each path group. "
        "The clock network ahead of the launching and the capturing pin is folded into one line, "
        f"and a data path that would make the excerpt longer than {arguments.lines} lines keeps its first and last cells.", "",
        f"You regenerate it with ``{command}``. "
        "The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack "
        "that the session and the run's figures record. "
        "The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.", "",
        ".. list-table::", "   :header-rows: 1", "",
        "   * - mode", "     - check", "     - corner", "     - slack, ns", "     - startpoint", "     - endpoint"]
for item in chosen:
    path = item["path"]
    text += [f"   * - {item['mode']}", f"     - {item['check']}", f"     - {item['corner']}",
             f"     - {path['slack']:.4f}", f"     - ``{path['start'].split()[0]}``", f"     - ``{path['end'].split()[0]}``"]
text.append("")
for note in notes:
    text += [escape(note), ""]
for mode in modes:
    text += [mode, "-" * len(mode), ""]
    for item in (item for item in chosen if item["mode"] == mode):
        heading = f"{mode}, {item['check']} at {item['corner']}"
        text += [heading, "~" * len(heading), "",
                 f"The worst of {item['count']} paths in the report.", "",
                 ".. code-block:: text", ""]
        text += [f"   {line}".rstrip() for line in item["lines"]]
        text.append("")
Path(arguments.rst).write_text("\n".join(text))
print(f"worst_paths: PASS wrote {len(chosen)} paths into {arguments.rst}", flush=True)
