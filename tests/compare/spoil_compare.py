#!/usr/bin/env python3
# Spoiled enables against the release comparison

import argparse
import difflib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "compare")
RELEASE = "47319ca"

# Each spoil edits exactly one place of one file, and names the runs that
# exercise the register it spoils. The first one fits the release copy (the
# release RTL with the comparison's patches), which has no group gates, and
# runs with --base release.
SPOILS = {
    "align_enable": {
        "file": "rtl/align_ctrl.sv",
        "find": r"(always_ff @\(posedge clk\) begin\s*if \()lw_push(\) begin\s*lw_addr_q\[lw_wr_ptr\])",
        "replace": r"\1lw_push & ~lw_wr_ptr\2",
        "runs": ["test=workload", "test=offsets"],
        "what": "the line write buffer loads only into its first slot, an ordinary enable spoiled",
    },
    "group_enable": {
        "file": "rtl/async_fifo.sv",
        "find": r"(group_gate u_gate \(\s*\.clk\s*\(wr_clk\),\s*\.enable\s*\()"
                r"(wr_push & \(wr_bin\[ADDR_BITS-1:0\] == ADDR_BITS'\(e\)\))(\),)",
        "replace": r"\1\2 & ~(e == 5 && wr_bin[ADDR_BITS])\3",
        "runs": ["test=workload", "test=errors"],
        "what": "the receive FIFO's entry 5 misses its write on every second pass, a group enable spoiled",
    },
    "group_high": {
        "file": "rtl/phase_cap.sv",
        "find": r"(begin : g_count\s*logic gclk;\s*group_gate u_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\()"
                r"(restart \| visit\[j\])(\),)",
        "replace": r"\1\2 | (j == 5)\3",
        "runs": ["test=phase_cap", "test=workload"],
        "what": "the drop count of phase position 5 counts on every edge, a group enable tied high",
    },
    "merged_queue": {
        "file": "rtl/async_fifo.sv",
        "find": r"(group_gate u_gate \(\s*\.clk\s*\(wr_clk\),\s*\.enable\s*\()"
                r"wr_push & \((wr_bin\[ADDR_BITS-1:0\] == ADDR_BITS'\(e\))\)(\),)",
        "replace": r"\1wr_push & (\2 | (e == 5 && wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(6)))\3",
        "runs": ["test=workload", "test=errors"],
        "what": "the receive FIFO's entry 5 also loads on the writes of entry 6, two entries' enables merged",
    },
    "merged_enable": {
        "file": "rtl/phase_cap.sv",
        "find": r"(begin : g_count\s*logic gclk;\s*group_gate u_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\()"
                r"(restart \| visit\[j\])(\),)",
        "replace": r"\1\2 | (j == 5 && visit[11])\3",
        "runs": ["test=phase_cap", "test=workload"],
        "what": "the drop count gate of phase position 5 also opens for position 11's drops, two groups' enables "
                "merged",
    },
    "tied_high": {
        "file": "rtl/packet_parser.sv",
        "find": r"(group_gate u_reg_gate \(\s*\.clk\s*\(clk_payload\),\s*\.enable\s*\()"
                r"(take_word & \(state == HEAD2\) & accept_reg)(\),)",
        "replace": r"\g<1>1'b1\3",
        "runs": ["test=registers", "test=workload"],
        "what": "the register write fields load on every payload clock edge, a group gate's enable tied high",
    },
}


def say(text):
    print(f"spoil_compare: {text}", flush=True)


def fail(text):
    say(f"FAILED: {text}")
    print("spoil_compare: 0 passed, 1 failed", flush=True)
    sys.exit(1)


def make_tree(base, tree, spoil):
    """Copy design.json and the RTL of base into tree, with the spoil applied once."""
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for name in ["design.json", "rtl"]:
        source = os.path.join(base, name)
        if not os.path.exists(source):
            raise RuntimeError(f"{base} has no {name}")
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, name))
        else:
            shutil.copy(source, os.path.join(tree, name))
    path = os.path.join(tree, spoil["file"])
    if not os.path.isfile(path):
        raise RuntimeError(f"the copy has no {spoil['file']}")
    with open(path) as handle:
        text = handle.read()
    spoiled, count = re.subn(spoil["find"], spoil["replace"], text, flags=re.S)
    if count != 1:
        raise RuntimeError(f"the pattern of the spoil is found {count} times in {spoil['file']}, expected once")
    with open(path, "w") as handle:
        handle.write(spoiled)
    return [line for line in difflib.unified_diff(text.splitlines(), spoiled.splitlines(), spoil["file"],
                                                  spoil["file"], n=0, lineterm="")
            if line[:1] in "+-" and line[:3] not in ("+++", "---")]


def release_tree(out):
    """Write the release's design.json and RTL, patched as the comparison's release copy, into a tree."""
    tree = os.path.join(out, "release_tree")
    shutil.rmtree(tree, ignore_errors=True)
    sys.path.insert(0, HERE)
    import make_copies
    for path, text in make_copies.release_texts().items():
        target = os.path.join(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
    say(f"release {RELEASE} with {', '.join(make_copies.RELEASE_PATCHES)} written to {tree}")
    return tree


def check(name, spoil, base, out, full, jobs):
    """Run the comparison on one spoiled copy; return True when the comparison fails on it."""
    folder = os.path.join(out, name)
    tree = os.path.join(folder, "tree")
    say(f"{name}: {spoil['what']}")
    try:
        changes = make_tree(base, tree, spoil)
    except RuntimeError as error:
        say(f"{name}: cannot apply the spoil: {error}")
        return False
    for line in changes:
        say(f"  {line.strip()}")
    command = [sys.executable, f"{HERE}/run_compare.py", "--dut", tree, "--out", folder, "--jobs", str(jobs)]
    if not full:
        command += ["--only", ",".join(spoil["runs"])]
    log = os.path.join(folder, "compare.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                              timeout=3600).returncode
    results_path = os.path.join(folder, "results.json")
    if not os.path.isfile(results_path):
        say(f"{name}: the comparison left no results, see {log}")
        return False
    with open(results_path) as handle:
        results = json.load(handle)
    if any(result["name"] == "setup" for result in results):
        say(f"{name}: the comparison did not run: {results[-1]['problems'][0]}, see {log}")
        return False
    caught = [result for result in results if result.get("compare") == "fail" and result.get("mismatches")]
    broken = [result for result in results if result.get("compare") == "none"]
    for result in results:
        internal = (result.get("internal") or {}).get("mismatches")
        verdict = f"COMPARE FAIL, {result['mismatches']} mismatches ({internal} internal)" if result in caught \
            else f"compare {result.get('compare')}"
        say(f"  {result['name']}: {verdict}, bench {result.get('bench')}")
        for line in result.get("shown", [])[:2]:
            say(f"    {line}")
    say(f"{name}: comparison exit {code}, {time.monotonic() - start:.0f} s")
    if broken:
        say(f"{name}: {len(broken)} runs gave no compare summary, so the spoil is not judged")
        return False
    if not caught:
        say(f"{name}: NOT caught, every run compares equal")
        return False
    at_pins = [result for result in caught if (result.get("internal") or {}).get("mismatches") != result["mismatches"]]
    say(f"{name}: caught in {len(caught)} of {len(results)} runs, at the pins in {len(at_pins)}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Check that the comparison fails on spoiled enables.")
    parser.add_argument("spoils", nargs="*", help=f"spoils to run (default: {', '.join(list(SPOILS)[1:])})")
    parser.add_argument("--base", default=ROOT,
                        help=f"tree whose design.json and RTL are spoiled, or release for commit {RELEASE} "
                             "with the comparison's patches")
    parser.add_argument("--out", default="build/compare_spoils", help="build folder")
    parser.add_argument("--full", action="store_true", help="run every comparison run, not only the spoil's")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    names = arguments.spoils or list(SPOILS)[1:]
    unknown = [name for name in names if name not in SPOILS]
    if unknown:
        fail(f"no spoil named {', '.join(unknown)}")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    base = release_tree(out) if arguments.base == "release" else os.path.abspath(arguments.base)

    passed = 0
    for name in names:
        if check(name, SPOILS[name], base, out, arguments.full, arguments.jobs):
            passed += 1
    print(f"spoil_compare: {passed} passed, {len(names) - passed} failed", flush=True)
    sys.exit(0 if passed == len(names) else 1)


if __name__ == "__main__":
    main()
