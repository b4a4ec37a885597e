#!/usr/bin/env python3
# Release comparison runs

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "compare")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
MODE_SEEDS = ["+seed=1", "+seed=2"]
RANDOM_STARTS = ["+test=workload", "+test=resets", "+test=mbist", "+test=errors"]
SUMMARY = re.compile(r"^COMPARE (PASS|FAIL) mismatches=(\d+)$")
INTERNAL = re.compile(r"^compare: internal (\d+) of (\d+) signals compared on (\d+) samples, (\d+) mismatches$")
JUDGED = re.compile(r"^compare: internal signals judged on (\d+) samples, (\d+) differences while not judged, "
                    r"(\d+) alignments$")

# The kit's pad models make every pad pin an inout, which Verilator reports
# as an assignment to the chip's input ports (ASSIGNIN). The pads only pass
# the level on, so that report is waived.
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-ASSIGNIN", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique"]


class Failure(Exception):
    pass


def say(text):
    sys.stdout.write(f"compare: {text}\n")
    sys.stdout.flush()


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing file {path}")


def need_tool(tool):
    if shutil.which(tool) is None:
        raise Failure(f"{tool} is not on PATH")


def read_list(path):
    need_file(path)
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def run_logged(command, log, timeout, cwd=ROOT):
    """Run a command into a log and return its exit code, or None on a time-out."""
    with open(log, "w") as handle:
        handle.write("cd " + cwd + " && " + " ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return None


def build(name, top, bench, copies, internal, out, jobs, timeout, trace):
    sources = read_list(f"{copies}/bench/files.f") + read_list(f"{copies}/ref/files.f") \
        + read_list(f"{copies}/dut/files.f") + [f"{HERE}/pair_top.sv", bench] + KIT_MODELS
    for path in sources + [f"{internal}/internal_sizes.svh", f"{internal}/internal_checks.svh"]:
        need_file(path)
    objects = os.path.join(out, f"obj_{name}")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator"] + VERILATOR_FLAGS + (["--trace"] if trace else []) + [
        "-j", str(jobs), f"+incdir+{internal}", "--top-module", top, "--Mdir", objects, "-o", "sim"] + sources
    log = os.path.join(out, f"build_{name}.log")
    start = time.monotonic()
    say(f"building {name} ({top}) with {jobs} jobs")
    code = run_logged(command, log, timeout)
    binary = os.path.join(objects, "sim")
    if code is None:
        raise Failure(f"the build of {name} ran longer than {timeout} s, see {log}")
    if code != 0 or not os.path.isfile(binary):
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if line.startswith("%Error")]
        for line in errors[:5]:
            say("  " + line)
        raise Failure(f"the build of {name} failed with exit {code}, see {log}")
    say(f"built {name} in {time.monotonic() - start:.0f} s")
    return binary


def judge(log, code, listed, random_start):
    """Return the verdict of one run and its figures from its log."""
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    result = {"exit": code, "bench": "none", "compare": "none", "mismatches": None, "shown": [], "problems": []}
    if code is None:
        result["problems"].append("timed out")
    elif code != 0:
        result["problems"].append(f"exit {code}")
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        result["problems"].append("no bench verdict")
    else:
        result["bench"] = "pass" if all(line == "BENCH PASS" for line in verdicts) else "fail"
        if result["bench"] == "fail":
            result["problems"].append(next(line for line in verdicts if line != "BENCH PASS"))
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        result["problems"].append(errors[0])
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("COMPARE ") and
                 not line.startswith("COMPARE MISMATCH")]
    if len(summaries) != 1 or summaries[0] is None:
        result["problems"].append(f"{len(summaries)} compare summaries, or one malformed")
    else:
        result["compare"] = summaries[0].group(1).lower()
        result["mismatches"] = int(summaries[0].group(2))
        if result["compare"] == "pass" and result["mismatches"] != 0:
            result["problems"].append("COMPARE PASS with mismatches")
        if result["compare"] == "fail":
            result["problems"].append(f"{result['mismatches']} mismatches")
    result["shown"] = [line for line in lines if line.startswith("COMPARE MISMATCH")][:5]
    checked = [line for line in lines if line.startswith("compare: ") and "output changes checked" in line]
    result["checked"] = checked[-1][len("compare: "):] if checked else ""

    # the internal comparison must have covered every listed signal
    internal = [INTERNAL.match(line) for line in lines if " signals compared on " in line]
    judged = [JUDGED.match(line) for line in lines if line.startswith("compare: internal signals judged")]
    result["internal"] = None
    if len(internal) != 1 or internal[0] is None or len(judged) != 1 or judged[0] is None:
        result["problems"].append(f"{len(internal) + len(judged)} internal counts, or one malformed")
    else:
        compared, built, samples, mismatches = (int(internal[0].group(index)) for index in (1, 2, 3, 4))
        result["internal"] = {"compared": compared, "built": built, "samples": samples, "mismatches": mismatches,
                              "judged": int(judged[0].group(1)), "alignments": int(judged[0].group(3))}
        if compared == 0 or samples == 0:
            result["problems"].append(f"no internal signal compared ({compared} signals, {samples} samples)")
        elif compared < listed or built < listed:
            result["problems"].append(f"{compared} internal signals compared of {built} built, "
                                      f"but the list has {listed}")
        if result["internal"]["judged"] == 0 and not random_start:
            result["problems"].append("the internal signals were never judged")
    result["passed"] = not result["problems"] and result["bench"] == "pass" and result["compare"] == "pass"
    return result


def simulate(name, binary, plusargs, out, timeout, listed):
    log = os.path.join(out, f"run_{re.sub(r'[^A-Za-z0-9]+', '_', name)}.log")
    start = time.monotonic()
    code = run_logged([binary] + plusargs, log, timeout)
    result = judge(log, code, listed, "+judge_from_reset" in plusargs)
    result.update({"name": name, "plusargs": plusargs, "seconds": round(time.monotonic() - start, 1), "log": log})
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the current RTL with release 1.1 on every bench run.")
    parser.add_argument("--dut", default=ROOT, help="tree with design.json and the RTL it lists")
    parser.add_argument("--out", default="build/compare", help="build folder")
    parser.add_argument("--only", default="", help="comma-separated run names, for example test=mbist,mode_seed=1")
    parser.add_argument("--jobs", type=int, default=4, help="parallel simulations and build jobs")
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=180)
    parser.add_argument("--trace", action="store_true", help="build with VCD tracing, for +trace=FILE runs")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    start = time.monotonic()
    results = []

    try:
        for tool in ["verilator", "git", "make", "yosys"]:
            need_tool(tool)
        for path in KIT_MODELS + [f"{ROOT}/tb/chinook_tb.sv", f"{HERE}/pair_top.sv", f"{HERE}/test_mode_tb.sv"]:
            need_file(path)
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        say(f"{shutil.which('verilator')}: {version}")

        # write the renamed copies
        copies = os.path.join(out, "copies")
        log = os.path.join(out, "copies.log")
        say(f"writing the copies of release 47319ca and of {arguments.dut}")
        code = run_logged([sys.executable, f"{HERE}/make_copies.py", "--out", copies, "--dut", arguments.dut],
                          log, 120)
        with open(log) as handle:
            for line in handle.read().splitlines()[1:]:
                say("  " + line)
        if code != 0:
            raise Failure(f"the copies were not written, see {log}")

        # list the internal signals of both copies and write their checks
        internal = os.path.join(out, "internal")
        log = os.path.join(out, "internal.log")
        say("listing the internal signals of both copies")
        code = run_logged([sys.executable, f"{HERE}/internal_list.py", "--copies", copies, "--out", internal],
                          log, 900)
        with open(log) as handle:
            for line in handle.read().splitlines()[1:]:
                say("  " + line)
        if code != 0:
            raise Failure(f"the internal signals were not listed, see {log}")
        with open(os.path.join(internal, "internal_list.json")) as handle:
            listed = json.load(handle)["signals"]
        if listed == 0:
            raise Failure("the list of internal signals is empty")

        # list the runs
        with open(f"{ROOT}/design.json") as handle:
            design = json.load(handle)
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        runs = [(entry.replace("+", "").replace(" ", ","), "bench", ["+verilator+seed+1"] + entry.split() + [period])
                for entry in design["bench"]["plusargs"]]
        runs += [("mode_" + seed.lstrip("+"), "mode", ["+verilator+seed+1", seed]) for seed in MODE_SEEDS]

        # Verilator has two states only, so these runs stand in for X: each
        # copy powers up in its own random state
        random = ["+verilator+rand+reset+2", "+judge_from_reset"]
        runs += [("random:" + entry.lstrip("+"), "bench", [f"+verilator+seed+{index + 2}"] + random +
                  [entry, period]) for index, entry in enumerate(RANDOM_STARTS)]
        runs.append(("random:mode_seed=3", "mode", ["+verilator+seed+9"] + random + ["+seed=3"]))
        if arguments.only:
            wanted = arguments.only.split(",")
            unknown = [name for name in wanted if name not in [run[0] for run in runs]]
            if unknown:
                raise Failure(f"no run named {', '.join(unknown)}")
            runs = [run for run in runs if run[0] in wanted]

        # build the benches
        kinds = sorted(set(run[1] for run in runs))
        tops = {"bench": ("chinook_tb", f"{ROOT}/tb/chinook_tb.sv"), "mode": ("test_mode_tb", f"{HERE}/test_mode_tb.sv")}
        share = max(1, arguments.jobs // len(kinds))
        with concurrent.futures.ThreadPoolExecutor(len(kinds)) as pool:
            futures = {kind: pool.submit(build, kind, *tops[kind], copies, internal, out, share,
                                         arguments.build_timeout, arguments.trace) for kind in kinds}
            binaries = {kind: future.result() for kind, future in futures.items()}

        # run every bench
        say(f"running {len(runs)} simulations, {arguments.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = [pool.submit(simulate, name, binaries[kind], plusargs, out, arguments.run_timeout, listed)
                       for name, kind, plusargs in runs]
            for future in concurrent.futures.as_completed(futures):
                result = future.result()
                results.append(result)
                verdict = "passed" if result["passed"] else "FAILED"
                mismatches = "no" if result["mismatches"] is None else result["mismatches"]
                internal = result["internal"]
                internal = (f"{internal['compared']} of {listed} internal signals compared on "
                            f"{internal['samples']} samples and judged on {internal['judged']}, "
                            f"{internal['alignments']} alignments, {internal['mismatches']} internal mismatches"
                            if internal else "no internal count")
                say(f"{result['name']} {verdict}: bench {result['bench']}, compare {result['compare']}, "
                    f"{mismatches} mismatches, {result['checked'] or 'no count'}, {internal}, {result['seconds']} s")
                for line in result["shown"]:
                    say("  " + line)
                if not result["passed"]:
                    say(f"  {'; '.join(result['problems'])}, see {result['log']}")
    except Failure as error:
        say(f"FAILED: {error}")
        results.append({"name": "setup", "passed": False, "problems": [str(error)]})

    # keep the verdicts for the spoil checks
    with open(os.path.join(out, "results.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    passed = sum(1 for result in results if result["passed"])
    failed = len(results) - passed
    say(f"{time.monotonic() - start:.0f} s in all, results in {out}/results.json")
    print(f"compare: {passed} passed, {failed} failed", flush=True)
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
