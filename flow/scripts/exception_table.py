#!/usr/bin/env python3
# Timing exceptions of a sign-off run

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

KINDS = {
    "set_false_path": "false path",
    "set_multicycle_path": "multicycle",
    "set_max_delay": "max delay",
    "set_min_delay": "min delay",
    "set_clock_groups": "clock groups",
    "set_case_analysis": "case analysis",
    "set_logic_zero": "case analysis",
    "set_logic_one": "case analysis",
    "set_logic_dc": "case analysis",
    "set_disable_timing": "disable",
    "set_disable_inferred_clock_gating": "disable",
    "set_sense": "sense",
    "set_clock_sense": "sense",
    "set_min_pulse_width": "pulse width",
    "set_max_time_borrow": "time borrow",
}
# Only these carry an endpoint count in the run. Case analysis and disabled arcs are
# counted among the exceptions but cover no endpoints in its figure.
PATH_EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups"}
OPENING = ".. exception table begins"
CLOSING = ".. exception table ends"

parser = argparse.ArgumentParser()
parser.add_argument("output", help="sign-off output folder")
parser.add_argument("--repo", default=str(Path(__file__).resolve().parents[2]))
parser.add_argument("--rst", help="document whose generated table is replaced")
arguments = parser.parse_args()
output = Path(arguments.output)
repo = Path(arguments.repo)
problems = []


def problem(text):
    problems.append(text)
    print(f"exceptions: FAIL {text}", flush=True)


def rows(path, *kinds):
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in kinds:
                yield fields


def grouped(number):
    return f"{number:,}"


def escape(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


# read the run's figures
try:
    report = json.loads((output / "report.json").read_text())
    figures, inputs = report["figures"], report["inputs"]
    total = int(figures["excepted_endpoints"])
    timed_total = int(figures["timed_endpoints"])
    exception_total = int(figures["exceptions"])
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"exceptions: FAIL cannot read the run's figures: {type(error).__name__}: {error}")
print(f"exceptions: the run reports {grouped(total)} excepted of {grouped(timed_total)} timed endpoints, "
      f"{exception_total} exceptions", flush=True)

# check that the constraints are those of the run
for name, digest in inputs.items():
    if not name.startswith("flow/sdc/"):
        continue
    path = repo / name
    if not path.is_file():
        problem(f"{name}, an input of the run, is missing from {repo}")
    elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
        problem(f"{name} has changed since the run, so its lines may not be the run's")

# find each mode's audit
modes = {}
for audit in sorted((output / "timing").glob("*/*/audit.tsv")):
    mode = audit.parent.parent.name
    if mode in modes:
        problem(f"mode {mode} has two audits ({modes[mode].parent.name} and {audit.parent.name})")
    modes[mode] = audit.parent
if not modes:
    sys.exit(f"exceptions: FAIL no audit.tsv under {output / 'timing'}")

# take the modes in the run's order
corners = {folder.name for folder in (output / "timing").glob("*/*") if folder.is_dir()}
order = []
for key in figures:
    if not (key.startswith("setup_slack_") and key.endswith("_ns")):
        continue
    pair = key[len("setup_slack_"):-len("_ns")]
    for corner in corners:
        if pair.endswith("_" + corner) and pair[:-len(corner) - 1] not in order:
            order.append(pair[:-len(corner) - 1])
for mode in order:
    if mode not in modes:
        problem(f"mode {mode} has slack figures in the run but no audit under timing/{mode}")
order = [mode for mode in order if mode in modes] + sorted(set(modes) - set(order))


# read an SDC line and the comment that gives its reason
sources = {}


def source(site):
    name, _, number = site.rpartition(":")
    if name not in sources:
        path = repo / name
        sources[name] = path.read_text().split("\n") if path.is_file() else None
    return sources[name], int(number)


def command_at(lines, number):
    text = lines[number - 1].strip()
    while text.endswith("\\") and number < len(lines):
        text = text[:-1].rstrip() + " " + lines[number].strip()
        number += 1
    return re.sub(r"\s*;\s*#.*$", "", text)


def comment_above(lines, number):
    trailing = re.search(r";\s*#\s*(.+)", lines[number - 1])
    if trailing:
        return [trailing.group(1).strip()]
    index = number - 2
    # Step over plain Tcl lines and a run of other exceptions, but stop at any other SDC command,
    # which would own the comment above it.
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        word = lines[index].split()[0]
        if re.match(r"(set|create)_", word) and word not in KINDS:
            return []
        index -= 1
    block = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        block.insert(0, lines[index].lstrip().lstrip("#").strip())
        index -= 1
    return [line for line in block if line]


def reason_of(block):
    # drop a bare label ahead of a written reason and keep the first sentence
    if len(block) > 1 and block[0][0].islower() and not block[0].endswith(".") and len(block[0].split()) <= 8:
        block = block[1:]
    text = " ".join(block)
    return re.split(r"(?<=\.)\s+(?=[A-Z])", text)[0]


def kind_of(command, text):
    kind = KINDS.get(command, "clock on an inner pin")
    if command == "set_multicycle_path":
        match = re.search(r"-(setup|hold)\s+(\d+)", text)
        return f"{kind}, {match.group(1)} {match.group(2)}" if match else kind
    for side in ("setup", "hold"):
        if re.search(rf"\s-{side}\b", text):
            return f"{kind}, {side} only"
    return kind


# attribute each mode's covered endpoints to its constraints
tables = {}
counted = 0
exceptions = set()
timed = {}
for mode in order:
    folder = modes[mode]
    print(f"exceptions: reading {mode} at {folder.name}", flush=True)
    try:
        root = re.search(r'set ::so::root "([^"]*)"', (folder / "audit.tcl").read_text()).group(1)
        calls = list(rows(folder / "sta.tsv", "call"))
        covers = list(rows(folder / "audit.tsv", "covers", "timed", "end"))
    except (OSError, AttributeError) as error:
        problem(f"{mode}: cannot read the audit: {type(error).__name__}: {error}")
        continue
    if not covers or covers[-1][0] != "end":
        problem(f"{mode}: the audit is cut short (no end row)")
    timed[mode] = len({fields[1] for fields in covers if fields[0] == "timed"})

    def local(site):
        # keep the innermost SDC line of a call made inside a proc
        first = site.split("|")[0]
        return first[len(root) + 1:] if first.startswith(root + "/") else first

    counts = {}
    for fields in covers:
        if fields[0] != "covers":
            continue
        if len(fields) != 4 or not fields[3].isdigit():
            problem(f"{mode}: cannot read the audit row {fields}")
            continue
        key = (fields[1], local(fields[2]))
        counts[key] = counts.get(key, 0) + int(fields[3])
        counted += int(fields[3])
    table = []
    for fields in calls:
        # the run also counts a clock created on an inner pin
        if len(fields) < 3 or fields[1] not in KINDS and fields[4:5] != ["inside"]:
            continue
        command, site = fields[1], local(fields[2])
        key = (command, site)
        exceptions.add(key)
        if key in [(row["command"], row["site"]) for row in table]:
            continue
        count = counts.pop(key, None)
        lines, number = source(site)
        if lines is None or not 0 < number <= len(lines):
            problem(f"{mode}: {command} at {site} has no such line in {repo}")
            continue
        text = command_at(lines, number)
        if text.split()[0] != command:
            problem(f"{mode}: {site} holds '{text}', not {command}")
            continue
        block = comment_above(lines, number)
        if not block:
            problem(f"{mode}: {command} at {site} has no comment to give its reason")
            continue
        if command in PATH_EXCEPTIONS and count is None:
            problem(f"{mode}: {command} at {site} has no endpoint count in the audit")
            continue
        table.append({"site": site, "command": command, "text": text, "kind": kind_of(command, text),
                      "count": count if command in PATH_EXCEPTIONS else None, "reason": reason_of(block)})
    for (command, site), count in counts.items():
        problem(f"{mode}: {count} endpoints of {command} at {site} belong to no call of the SDC")
    tables[mode] = table
    attributed = sum(row["count"] or 0 for row in table)
    print(f"exceptions: {mode} has {len(table)} exceptions over {grouped(attributed)} of "
          f"{grouped(timed[mode])} timed endpoints", flush=True)

# compare the sums with the run's figures
rows_total = sum(row["count"] or 0 for table in tables.values() for row in table)
if rows_total != total:
    problem(f"the table's rows sum to {grouped(rows_total)} endpoints, the run reports {grouped(total)}")
if counted != total:
    problem(f"the audits cover {grouped(counted)} endpoints, the run reports {grouped(total)}")
if len(exceptions) != exception_total:
    problem(f"the SDC calls hold {len(exceptions)} exceptions, the run reports {exception_total}")
if sum(timed.values()) != timed_total:
    problem(f"the audits time {grouped(sum(timed.values()))} endpoints, the run reports {grouped(timed_total)}")

# write the tables
text = [OPENING, ""]
for mode in order:
    table = tables.get(mode, [])
    excepted = sum(row["count"] or 0 for row in table)
    text += [f".. list-table:: {mode} mode, {grouped(excepted)} of {grouped(timed.get(mode, 0))} timed endpoints excepted",
             "   :header-rows: 1", "   :widths: 14 30 12 8 36", "",
             "   * - constraint", "     - command", "     - kind", "     - endpoints", "     - reason"]
    for row in table:
        count = "not counted" if row["count"] is None else grouped(row["count"])
        text += [f"   * - ``{row['site']}``", f"     - ``{row['text']}``", f"     - {row['kind']}",
                 f"     - {count}", f"     - {escape(row['reason'])}"]
    text.append("")
text += [".. list-table:: All modes", "   :header-rows: 1", "",
         "   * - mode", "     - exceptions", "     - timed endpoints", "     - excepted endpoints"]
for mode in order:
    text += [f"   * - {mode}", f"     - {len(tables.get(mode, []))}", f"     - {grouped(timed.get(mode, 0))}",
             f"     - {grouped(sum(row['count'] or 0 for row in tables.get(mode, [])))}"]
text += ["   * - run", f"     - {len(exceptions)} distinct", f"     - {grouped(sum(timed.values()))}",
         f"     - {grouped(rows_total)}", "", CLOSING]
table_text = "\n".join(text) + "\n"

if problems:
    sys.exit(f"exceptions: FAIL {len(problems)} problems, no table written")
if arguments.rst:
    document = Path(arguments.rst).read_text()
    pattern = re.compile(re.escape(OPENING) + r".*?" + re.escape(CLOSING) + r"\n", re.S)
    if not pattern.search(document):
        sys.exit(f"exceptions: FAIL {arguments.rst} has no '{OPENING}' ... '{CLOSING}' block")
    Path(arguments.rst).write_text(pattern.sub(lambda match: table_text, document, count=1))
    print(f"exceptions: wrote the table into {arguments.rst}", flush=True)
else:
    sys.stdout.write(table_text)
print(f"exceptions: PASS {grouped(rows_total)} of {grouped(total)} excepted endpoints attributed", flush=True)
