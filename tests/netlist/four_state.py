#!/usr/bin/env python3
# Four-state reset run on the final netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (KIT_MODELS, OUTPUT_DELAY_NS, RESULTS, ROOT, Failure, Reporter, build, need_file,
                         need_tools, prepare_netlist, simulate)

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
TRACE_LINE = re.compile(r"(\d+) ([01]) ([01]) ([01xz]) ([01xz]{8}) ([01xz]{24})")
DONE_LINE = re.compile(r"BENCH DONE (\d+) cycles, (\d+) unknown output events after the first release, "
                       r"first at (\S+) ns")

# Between frames fire_data shows {line_cycles, STATUS}. After reset only
# MAP_ERROR (bit 0) is set; fault_n low adds FAULT (bit 11) and a change of
# both encoder inputs adds ENC_ERROR (bit 9).
AFTER_RESET = 0x000001
AFTER_EVENTS = 0x000A01
SETTLE_CYCLES = 20

report = Reporter("four_state")


def read_trace(path, cycles):
    need_file(path, "trace")
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = TRACE_LINE.fullmatch(line.strip())
            if match is None or int(match.group(1)) != number - 1:
                raise Failure(f"{path} line {number} is not a trace line: '{line.rstrip()}'")
            samples.append({"cycle": number - 1, "rst_n": match.group(2), "fault_n": match.group(3),
                            "tx_clk": match.group(4), "phase_strobe": match.group(5),
                            "fire_data": match.group(6)})
    if len(samples) != cycles:
        raise Failure(f"{path} has {len(samples)} samples, expected {cycles}")
    return samples


def unknown_bits(sample):
    names = []
    for port in ("tx_clk", "phase_strobe", "fire_data"):
        width = len(sample[port])
        for index, bit in enumerate(sample[port]):
            if bit in "xz":
                names.append(port if width == 1 else f"{port}[{width - 1 - index}]")
    return names


def main():
    parser = argparse.ArgumentParser(description="Check every output of a netlist for X and Z around reset.")
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--work", default=f"{ROOT}/build/netlist_sim/four_state")
    parser.add_argument("--reset-cycles", type=int, default=20)
    parser.add_argument("--run-cycles", type=int, default=400)
    parser.add_argument("--again-cycles", type=int, default=8, help="cycles of a second reset at the end")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the simulation")
    parser.add_argument("--output-delay", type=float, default=OUTPUT_DELAY_NS, help="ns on flop and latch outputs")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    cycles = arguments.reset_cycles + arguments.run_cycles + arguments.again_cycles

    try:
        need_tools("iverilog", "vvp")
        for path in KIT_MODELS + [BENCH]:
            need_file(path, "model")
        if arguments.reset_cycles < 6 or arguments.run_cycles < 100 or arguments.again_cycles < 1:
            raise Failure("at least 6 reset cycles (50 ns), 100 run cycles and 1 cycle of the second reset are needed")

        # build and run the bench
        netlist, wrappers = prepare_netlist(arguments.netlist, arguments.work, report, arguments.output_delay)
        image = build([BENCH, netlist, wrappers] + KIT_MODELS, "four_state_tb", arguments.work, report)
        trace = os.path.join(arguments.work, "trace.txt")
        if os.path.exists(trace):
            os.remove(trace)
        report.say(f"functional mode, sys_clk 8.51 ns, rx_clk 10 ns, {arguments.reset_cycles} cycles in reset,"
                   f" {arguments.run_cycles} after, {arguments.again_cycles} in a second reset")
        text = simulate(image, [f"+trace={trace}", f"+reset_cycles={arguments.reset_cycles}",
                                f"+run_cycles={arguments.run_cycles}", f"+again_cycles={arguments.again_cycles}"],
                        arguments.work, report, arguments.timeout)
        done = DONE_LINE.search(text)
        if done is None or int(done.group(1)) != cycles:
            raise Failure("the bench did not finish its cycles, see the simulation log")
        samples = read_trace(trace, cycles)
    except Failure as failure:
        report.say(f"cannot run: {failure}")
        report.result(False, "n/a", "0")

    failures = []

    # check that every output is low in reset
    in_reset = [sample for sample in samples if sample["rst_n"] == "0"]
    high = [sample for sample in in_reset
            if sample["tx_clk"] != "0" or "1" in sample["phase_strobe"] + sample["fire_data"]
            or unknown_bits(sample)]
    report.say(f"in reset: {len(in_reset)} samples, {len(high)} with an output not low")
    if len(in_reset) != arguments.reset_cycles + arguments.again_cycles:
        failures.append(f"{len(in_reset)} samples in reset, expected {arguments.reset_cycles + arguments.again_cycles}")
    if high:
        first = high[0]
        failures.append(f"cycle {first['cycle']} in reset: tx_clk {first['tx_clk']} phase_strobe "
                        f"{first['phase_strobe']} fire_data {first['fire_data']}")

    # look for unknown outputs out of reset
    running = [sample for sample in samples if sample["rst_n"] == "1"]
    unknown = [(sample["cycle"], unknown_bits(sample)) for sample in running if unknown_bits(sample)]
    events = int(done.group(2))
    report.say(f"out of reset: {len(running)} samples, {len(unknown)} with an unknown output, "
               f"{events} unknown output events between samples")
    if unknown:
        bits = sorted(set(name for _, names in unknown for name in names))
        failures.append(f"unknown outputs from cycle {unknown[0][0]}: {' '.join(bits[:12])}"
                        f"{' ...' if len(bits) > 12 else ''}")
    if events:
        failures.append(f"{events} unknown output events, the first at {done.group(3)} ns")

    # check that no frame or strobe starts without a sheet
    busy = [sample["cycle"] for sample in running if sample["tx_clk"] == "1" or "1" in sample["phase_strobe"]]
    if busy:
        failures.append(f"tx_clk or a phase strobe high without a sheet, first in cycle {busy[0]}")

    # compare the status on fire_data between frames
    settled = samples[arguments.reset_cycles + SETTLE_CYCLES]
    final = samples[arguments.reset_cycles + arguments.run_cycles - 1]
    for sample, expected, what in ((settled, AFTER_RESET, "after reset"), (final, AFTER_EVENTS, "at the end")):
        shown = sample["fire_data"]
        value = int(shown, 2) if re.fullmatch(r"[01]+", shown) else None
        report.say(f"fire_data {what} (cycle {sample['cycle']}): {shown}, expected {expected:024b}")
        if value != expected:
            failures.append(f"fire_data {what} is {shown}, expected {expected:024b}")

    for failure in failures:
        report.say(f"FAIL {failure}")
    report.result(not failures, len(failures), 0)


if __name__ == "__main__":
    main()
