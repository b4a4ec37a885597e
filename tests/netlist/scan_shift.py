#!/usr/bin/env python3
# Scan shift on the final netlist

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import (KIT_MODELS, OUTPUT_DELAY_NS, RESULTS, ROOT, Failure, Reporter, build, need_file,
                         need_tools, prepare_netlist, simulate)

CHAINS = 8
HEADER = "chain\tposition\tkind\tinstance\tclock"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]+)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}

report = Reporter("scan_shift")


def plain(name):
    """Drop Verilog and Tcl escapes from an instance name."""
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_table(path):
    """Return, per chain, the flop names in shift order and the lockup latches."""
    need_file(path, "chain table")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            raise Failure(f"{path} starts with '{header}', not the chain table header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[2] not in ("flop", "lockup", "mux") or not fields[3]:
                raise Failure(f"{path} line {number} is not a chain row: '{line.rstrip()}'")
            chain, position, kind, instance = int(fields[0]), int(fields[1]), fields[2], plain(fields[3])
            if chain >= CHAINS:
                raise Failure(f"{path} line {number} names chain {chain}, past the last chain {CHAINS - 1}")
            entry = chains.setdefault(chain, {"flops": [], "lockups": [], "mux": None})
            if entry["mux"] is not None:
                raise Failure(f"{path} line {number} follows the scan-out mux of chain {chain}")
            if position != len(entry["flops"]):
                raise Failure(f"{path} line {number} has position {position}, expected {len(entry['flops'])}")
            if kind == "flop":
                entry["flops"].append(instance)
            elif kind == "lockup":
                if not entry["flops"]:
                    raise Failure(f"{path} line {number} puts a lockup latch before the first flop")
                entry["lockups"].append((position, instance))
            else:
                entry["mux"] = instance
    for chain in range(CHAINS):
        if chain not in chains:
            raise Failure(f"{path} has no chain {chain}")
        if not chains[chain]["flops"]:
            raise Failure(f"{path} chain {chain} has no flops")
    return chains


def read_netlist(path):
    """Map each net to its driver, and each instance to its cell and pins."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell == "module":
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if not instances:
        raise Failure(f"no instance read from {path}")
    return instances, drivers


def trace_back(net, instances, drivers):
    """Follow a scan net back through buffers and lockup latches.

    Return the source instance, the latches passed and the inversions."""
    latches = []
    inversions = 0
    for _ in range(100):
        name = drivers.get(net)
        if name is None:
            return None, latches, inversions
        cell, pins = instances[name]
        if PASS_THROUGH.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = pins.get("A")
        elif LATCH.match(cell):
            latches.append(name)
            net = pins.get("D")
        else:
            return name, latches, inversions
        if net is None:
            return None, latches, inversions
    return None, latches, inversions


def check_links(chain, entry, instances, drivers):
    """Compare the table's order with the netlist's scan connections."""
    problems = []
    source = f"u_pad_rx_data_{chain}"
    lockups = dict(entry["lockups"])
    tail = [entry["mux"]] if entry["mux"] else []
    for position, flop in enumerate(entry["flops"] + tail):
        if flop not in instances:
            problems.append(f"position {position}: {flop} is not in the netlist")
            source = flop
            continue
        cell, pins = instances[flop]
        pin = "A1" if position == len(entry["flops"]) else "SCD"
        if pin not in pins:
            problems.append(f"position {position}: {flop} ({cell}) has no {pin} connection")
            source = flop
            continue
        found, latches, inversions = trace_back(pins[pin], instances, drivers)
        expected_latches = [lockups[position]] if position in lockups else []
        if found != source or latches != expected_latches or inversions % 2:
            origin = "no scan source" if found is None else found
            problems.append(f"position {position}: {flop}.{pin} comes from {origin} through latches {latches}"
                            f" and {inversions} inverters, the table gives {source} through {expected_latches}")
        source = flop
    pad = instances.get(f"u_pad_fire_data_{chain}")
    found = None if pad is None else trace_back(pad[1].get("c2p"), instances, drivers)
    # Without a scan-out mux the chain's last flop drives the pad itself.
    last = entry["mux"] or entry["flops"][-1]
    if found is None or found[0] != last or found[1] or found[2] % 2:
        problems.append(f"fire_data[{chain}] is not driven by {last}")
    return problems


def make_stimulus(longest, seed):
    """Return the stream per cycle as eight-bit strings, and the segment bounds."""
    flush = longest + 16
    random_length = 2 * longest + 64
    generator = random.Random(seed)
    columns = [[0] * flush + [1] * flush + [generator.randint(0, 1) for _ in range(random_length)] + [0] * flush
               for _ in range(CHAINS)]
    cycles = len(columns[0])
    words = ["".join(str(columns[chain][cycle]) for chain in reversed(range(CHAINS))) for cycle in range(cycles)]
    return columns, words, (2 * flush, 2 * flush + random_length)


def read_trace(path, cycles):
    need_file(path, "shift trace")
    outputs = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != str(number - 1) or not re.fullmatch(r"[01]{8}", fields[1]) \
                    or not re.fullmatch(r"[01xzXZ]{8}", fields[2]):
                raise Failure(f"{path} line {number} is not a trace line: '{line.rstrip()}'")
            outputs.append(fields[2].lower())
    if len(outputs) != cycles:
        raise Failure(f"{path} has {len(outputs)} cycles, the stimulus {cycles}")
    return [[word[CHAINS - 1 - chain] for word in outputs] for chain in range(CHAINS)]


def observed_delays(sent, seen, window):
    """Return the delays at which the random segment comes out unchanged."""
    start, stop = window
    sent_text = "".join(str(bit) for bit in sent[start:stop])
    seen_text = "".join(seen)
    exact = []
    best = (None, None)
    for delay in range(0, len(seen) - start - (stop - start) // 2):
        end = min(stop + delay, len(seen))
        part = seen_text[start + delay:end]
        expected = sent_text[:end - start - delay]
        if part == expected:
            exact.append(delay)
        elif not exact:
            wrong = sum(1 for got, want in zip(part, expected) if got != want)
            if best[1] is None or wrong < best[1]:
                best = (delay, wrong)
    return exact, best


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--chains", default=f"{RESULTS}/3_6_scan_chains.tsv")
    parser.add_argument("--work", default=f"{ROOT}/build/netlist_sim/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--output-delay", type=float, default=OUTPUT_DELAY_NS, help="ns on flop and latch outputs")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        need_tools("iverilog", "vvp")
        for path in KIT_MODELS + [BENCH]:
            need_file(path, "model")

        # read the chain table
        chains = read_table(arguments.chains)
        lengths = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
        report.say(f"{arguments.chains}: {sum(lengths)} flops, "
                   f"{sum(len(chains[chain]['lockups']) for chain in range(CHAINS))} lockup latches, "
                   f"chain lengths {' '.join(str(length) for length in lengths)}")

        # trace the table's links in the netlist
        report.say(f"reading {arguments.netlist}")
        need_file(arguments.netlist, "netlist")
        instances, drivers = read_netlist(arguments.netlist)
        report.say(f"{len(instances)} instances read")
        links = {}
        for chain in range(CHAINS):
            links[chain] = check_links(chain, chains[chain], instances, drivers)
            for problem in links[chain][:5]:
                report.say(f"chain {chain} link: {problem}")
            if len(links[chain]) > 5:
                report.say(f"chain {chain}: {len(links[chain]) - 5} more broken links")
        del instances, drivers

        # write the patterns
        columns, words, window = make_stimulus(max(lengths), arguments.seed)
        cycles = len(words)
        stimulus = os.path.join(arguments.work, "stimulus.mem")
        with open(stimulus, "w") as handle:
            handle.write("\n".join(words) + "\n")
        report.say(f"{cycles} shift cycles: zeros, ones, {window[1] - window[0]} random bits (seed "
                   f"{arguments.seed}) and zeros again")

        # build and run the bench
        netlist, wrappers = prepare_netlist(arguments.netlist, arguments.work, report, arguments.output_delay)
        image = build([BENCH, netlist, wrappers] + KIT_MODELS, "scan_shift_tb", arguments.work, report)
        trace = os.path.join(arguments.work, "trace.txt")
        if os.path.exists(trace):
            os.remove(trace)
        text = simulate(image, [f"+stimulus={stimulus}", f"+trace={trace}", f"+cycles={cycles}"],
                        arguments.work, report, arguments.timeout)
        if f"BENCH DONE {cycles} cycles" not in text:
            raise Failure("the bench did not finish its cycles, see the simulation log")
        seen = read_trace(trace, cycles)
    except Failure as failure:
        report.say(f"cannot run: {failure}")
        report.result(False, "n/a", "0")

    # compare each chain with its input
    report.say("chain  table  lockups  observed  mismatches  unknown  links")
    failed_bits = 0
    failed_chains = 0
    for chain in range(CHAINS):
        length = lengths[chain]
        sent = columns[chain]
        mismatches = 0
        unknown = 0
        first_bad = None
        for cycle in range(length, cycles):
            got = seen[chain][cycle]
            if got in "xz":
                unknown += 1
            elif got != str(sent[cycle - length]):
                mismatches += 1
            else:
                continue
            first_bad = cycle if first_bad is None else first_bad
        exact, best = observed_delays(sent, seen[chain], window)
        if len(exact) == 1:
            observed = str(exact[0])
        elif exact:
            observed = "/".join(str(delay) for delay in exact)
        else:
            observed = f"none (best {best[0]}, {best[1]} off)"
        good = mismatches == 0 and unknown == 0 and exact == [length] and not links[chain]
        report.say(f"{chain:5d}  {length:5d}  {len(chains[chain]['lockups']):7d}  {observed:>8}  {mismatches:10d}"
                   f"  {unknown:7d}  {'ok' if not links[chain] else f'{len(links[chain])} broken'}"
                   f"{'' if good else '  FAIL'}")
        if first_bad is not None:
            report.say(f"chain {chain}: first wrong bit in cycle {first_bad}, sent {sent[first_bad - length]}"
                       f" in cycle {first_bad - length}, seen {seen[chain][first_bad]}")
        failed_bits += mismatches + unknown
        failed_chains += 0 if good else 1

    report.say(f"{CHAINS - failed_chains} of {CHAINS} chains shift as the table gives, {failed_bits} wrong or unknown"
               f" bits after the flush")
    report.result(failed_chains == 0, failed_bits, 0)


if __name__ == "__main__":
    main()
