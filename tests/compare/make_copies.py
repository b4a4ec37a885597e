#!/usr/bin/env python3
# Renamed RTL copies for the release comparison

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RELEASE = "47319ca"

# The first patch carries the later repairs, the second the phase cap by
# line totals, both in the release's own style (enable muxes, no group gates).
RELEASE_PATCHES = ["release_fixes.patch", "release_phase_cap.patch"]

KIT_CELL = re.compile(r"^(sg13g2_|RM_IHPSG13_)")
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
KEYWORDS = {"else", "begin", "end", "if", "for", "case", "return", "assign", "always", "initial", "generate",
            "localparam", "parameter", "typedef", "function", "task", "wire", "logic", "reg", "input", "output",
            "inout", "import", "export", "module", "package", "endmodule", "endpackage", "default", "genvar",
            "while", "repeat", "forever", "unique", "priority", "posedge", "negedge", "or", "and", "not"}


def fail(text):
    print(f"make_copies: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(text):
    print(f"make_copies: {text}", flush=True)


def git_show(path):
    try:
        result = subprocess.run(["git", "-C", ROOT, "show", f"{RELEASE}:{path}"],
                                capture_output=True, text=True, check=False)
    except FileNotFoundError:
        fail("git is not on PATH")
    if result.returncode != 0:
        fail(f"git show {RELEASE}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def apply_patch(texts, patch_path):
    """Apply a unified diff to the texts by path, every hunk where its context stands."""
    with open(patch_path) as handle:
        lines = handle.read().splitlines()
    name = os.path.basename(patch_path)
    index = 0
    patched = set()
    created = set()
    while index < len(lines):
        if not lines[index].startswith("+++ "):
            index += 1
            continue
        new_file = index > 0 and lines[index - 1].split("\t")[0] == "--- /dev/null"
        path = lines[index][4:].split("\t")[0].split("/", 1)[1]
        if new_file:
            if path in texts:
                fail(f"{name} creates {path}, which the release already has")
            texts[path] = ""
            created.add(path)
        elif path not in texts:
            fail(f"{name} changes {path}, which the release does not have")
        body = texts[path].split("\n") if texts[path] else []
        offset = 0
        index += 1
        while index < len(lines) and lines[index].startswith("@@ "):
            start = max(0, int(re.match(r"@@ -(\d+)", lines[index]).group(1)) - 1) + offset
            old, new = [], []
            index += 1
            while index < len(lines) and lines[index][:1] in (" ", "-", "+", ""):
                if lines[index].startswith("--- "):
                    break
                line = lines[index]
                if line[:1] in (" ", ""):
                    old.append(line[1:])
                    new.append(line[1:])
                elif line[:1] == "-":
                    old.append(line[1:])
                else:
                    new.append(line[1:])
                index += 1
            if body[start:start + len(old)] != old:
                fail(f"{name}: a hunk does not apply to {path} at line {start + 1}")
            body[start:start + len(old)] = new
            offset += len(new) - len(old)
        if new_file:
            body.append("")
        texts[path] = "\n".join(body)
        patched.add(path)
    if not patched:
        fail(f"{name} changes no file")
    summary = []
    if patched - created:
        summary.append(f"changes {', '.join(sorted(patched - created))}")
    if created:
        summary.append(f"adds {', '.join(sorted(created))}")
    say(f"{name}: {'; '.join(summary)}")


def release_texts():
    """Read the release's design.json and sources by path, brought to the current function."""
    texts = {"design.json": git_show("design.json")}
    for path in json.loads(texts["design.json"])["files"]:
        texts[path] = git_show(path)
    for patch in RELEASE_PATCHES:
        apply_patch(texts, os.path.join(ROOT, "tests", "compare", patch))
    return texts


def release_sources():
    texts = release_texts()
    files = json.loads(texts["design.json"])["files"]
    missing = [path for path in files if path not in texts]
    if missing:
        fail(f"the patched design.json lists {', '.join(missing)}, which neither the release nor a patch gives")
    unlisted = sorted(set(texts) - set(files) - {"design.json"})
    if unlisted:
        fail(f"the patches give {', '.join(unlisted)}, which the patched design.json does not list")
    return [(path, texts[path]) for path in files]


def tree_sources(tree):
    design = os.path.join(tree, "design.json")
    if not os.path.isfile(design):
        fail(f"no design.json in {tree}")
    with open(design) as handle:
        files = json.load(handle)["files"]
    sources = []
    for path in files:
        full = os.path.join(tree, path)
        if not os.path.isfile(full):
            fail(f"design.json lists {path}, which {tree} does not have")
        with open(full) as handle:
            sources.append((path, handle.read()))
    return sources


def code_only(text):
    """Blank out comments and strings, keeping every offset."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def rename(sources, prefix):
    declared = set()
    for path, text in sources:
        declared.update(DECLARATION.findall(code_only(text)))
    kit = sorted(name for name in declared if KIT_CELL.match(name))
    if kit:
        fail(f"the sources declare kit cell names: {', '.join(kit)}")
    if not declared:
        fail("no module or package declared in the sources")
    names = "|".join(sorted(declared, key=len, reverse=True))

    # rename declarations, end labels, scopes and instantiations
    contexts = [
        re.compile(rf"(\b(?:module|package|interface)\s+(?:automatic\s+|static\s+)?)({names})\b"),
        re.compile(rf"(\b(?:endmodule|endpackage|endinterface)\s*:\s*)({names})\b"),
        re.compile(rf"()\b({names})(?=\s*::)"),
        re.compile(rf"(^\s*)({names})(?=\s*#\s*\(|\s+[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\()", re.M),
    ]
    renamed = []
    for path, text in sources:
        edits = {}
        code = code_only(text)
        for pattern in contexts:
            for match in pattern.finditer(code):
                edits[match.start(2)] = match.group(2)
        for start in sorted(edits, reverse=True):
            text = text[:start] + prefix + text[start:]
        renamed.append((path, text))

    # check every instantiation and every use of a declared name
    instance = re.compile(r"^\s*([A-Za-z_]\w*)(?=\s*#\s*\(|\s+[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\()", re.M)
    for path, text in renamed:
        code = code_only(text)
        for match in instance.finditer(code):
            name = match.group(1)
            if name in KEYWORDS or KIT_CELL.match(name) or name.startswith(prefix):
                continue
            line = code.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: {name} is instantiated, but no listed file declares it")
        for match in re.finditer(rf"(?<![\w$.])({names})(?!\w)", code):
            line = code.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: {match.group(1)} is used in a way that was not renamed")
    return renamed, sorted(declared)


def top_ports(sources, top):
    for path, text in sources:
        match = re.search(rf"\bmodule\s+{top}\s*(?:import[^;]*;\s*)?(?:#\s*\(.*?\)\s*)?\((.*?)\);",
                          code_only(text), re.S)
        if match:
            return " ".join(match.group(1).split())
    fail(f"no module {top} in the sources")


def write_copy(sources, folder, prefix):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".sv") or name == "files.f":
            os.remove(os.path.join(folder, name))
    renamed, declared = rename(sources, prefix)
    paths = []
    for path, text in renamed:
        target = os.path.join(folder, os.path.basename(path))
        if target in paths:
            fail(f"two sources are named {os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(text)
        paths.append(target)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.writelines(path + "\n" for path in paths)
    digest = hashlib.sha256("".join(text for _, text in sources).encode()).hexdigest()[:12]
    say(f"{prefix} copy: {len(paths)} files, {len(declared)} modules and packages renamed, "
        f"sources {digest}, in {folder}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Write the release and current RTL with renamed modules.")
    parser.add_argument("--out", required=True, help="build folder for the copies")
    parser.add_argument("--dut", default=ROOT,
                        help="tree with design.json and the files it lists (default: the working tree)")
    parser.add_argument("--pair", default=os.path.join(ROOT, "tests", "compare", "pair_top.sv"),
                        help="pair top whose port list must equal the chip's")
    arguments = parser.parse_args()

    # read both sets of sources
    reference = release_sources()
    current = tree_sources(os.path.abspath(arguments.dut))
    say(f"release {RELEASE}: {len(reference)} files, {os.path.abspath(arguments.dut)}: {len(current)} files")

    # check that both chips and the pair top have one port list
    with open(arguments.pair) as handle:
        pair = [("pair", handle.read())]
    ports = {"release": top_ports(reference, "chinook"), "current": top_ports(current, "chinook"),
             "pair top": top_ports(pair, "chinook")}
    if len(set(ports.values())) != 1:
        for name, text in ports.items():
            say(f"{name} ports: {text}")
        fail("the port lists of chinook differ")

    # name the units whose group gates meet the release's enable muxes
    gate = re.compile(r"^\s*group_gate\b", re.M)
    release_by_path = dict(reference)
    gated = [path for path, text in current if gate.search(code_only(text)) and not path.endswith("group_gate.sv")]
    judged = [path for path in gated
              if path in release_by_path and not gate.search(code_only(release_by_path[path]))]
    unjudged = [path for path in gated if path not in judged]
    say(f"group gates in {len(gated)} units of the current RTL, {len(judged)} of them judged against the "
        f"release's enable muxes: {', '.join(os.path.basename(path) for path in judged)}")
    if unjudged:
        say(f"NOT judged for their group gates, as the release copy gates them too or lacks them: "
            f"{', '.join(os.path.basename(path) for path in unjudged)}")
    else:
        say("every unit with group gates is judged, none is compared against itself")

    write_copy(reference, os.path.join(arguments.out, "ref"), "ref_")
    write_copy(current, os.path.join(arguments.out, "dut"), "dut_")

    # keep the package unrenamed for the bench, which imports it
    packages = [(path, text) for path, text in current if re.search(r"^\s*package\b", code_only(text), re.M)]
    if not packages:
        fail("the current sources declare no package")
    bench = os.path.join(arguments.out, "bench")
    os.makedirs(bench, exist_ok=True)
    with open(os.path.join(bench, "files.f"), "w") as listing:
        for path, text in packages:
            target = os.path.join(bench, os.path.basename(path))
            with open(target, "w") as handle:
                handle.write(text)
            listing.write(target + "\n")
    say(f"bench packages: {', '.join(path for path, _ in packages)}")


if __name__ == "__main__":
    main()
