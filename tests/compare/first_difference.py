#!/usr/bin/env python3
# First differing signals of the two copies in a trace

import argparse
import os
import re
import sys

SHOWN = 20


def fail(text):
    print(f"first_difference: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_header(handle):
    """Return the timescale in ps and the codes of every signal path."""
    scopes = []
    codes = {}
    scale_ps = 1.0
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            scale_ps = int(match.group(1)) * units[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code = words[3]
            name = words[4] + (words[5] if words[5].startswith("[") else "")
            codes.setdefault(code, []).append(".".join(scopes + [name]))
        elif words[0] == "$enddefinitions":
            return scale_ps, codes
    fail("the trace ends inside its header")


def main():
    parser = argparse.ArgumentParser(description="List the signals where the release and current copies part.")
    parser.add_argument("trace", help="VCD written by a comparison run with +trace=FILE")
    parser.add_argument("--pair", default="chinook_tb.dut", help="scope of the pair top")
    parser.add_argument("--shown", type=int, default=SHOWN)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.trace):
        fail(f"no trace at {arguments.trace}")

    with open(arguments.trace) as handle:
        scale_ps, codes = read_header(handle)

        # pair each release signal with the current one of the same path
        reference = f"{arguments.pair}.u_ref."
        current = f"{arguments.pair}.u_dut."
        paths = {}
        for code, names in codes.items():
            for name in names:
                if name.startswith(reference):
                    paths.setdefault(name[len(reference):], [None, None])[0] = code
                elif name.startswith(current):
                    paths.setdefault(name[len(current):], [None, None])[1] = code
        pairs = {path: codes_of for path, codes_of in paths.items() if None not in codes_of}
        alone = [path for path, codes_of in paths.items() if None in codes_of]
        print(f"first_difference: {len(pairs)} signals in both copies, {len(alone)} in one only", flush=True)
        if not pairs:
            fail(f"no signal under both {reference} and {current}")
        watched = {}
        for path, (ref_code, dut_code) in pairs.items():
            watched.setdefault(ref_code, []).append(path)
            watched.setdefault(dut_code, []).append(path)

        # follow the values and note where each pair first differs
        values = {}
        first = {}
        time = 0
        changed = set()

        def settle():
            for path in changed:
                ref_code, dut_code = pairs[path]
                ref_value = values.get(ref_code)
                dut_value = values.get(dut_code)
                if path not in first and ref_value != dut_value:
                    first[path] = (time, ref_value, dut_value)
            changed.clear()

        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                settle()
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
                value = value.lstrip("0") or "0"
            else:
                value, code = line[0], line[1:]
            if code in watched:
                values[code] = value
                changed.update(watched[code])
        settle()

    if not first:
        print("first_difference: the two copies never differ in the trace", flush=True)
        return
    print(f"first_difference: {len(first)} signals differ; the first {min(arguments.shown, len(first))}:", flush=True)
    for path, (at, ref_value, dut_value) in sorted(first.items(), key=lambda item: (item[1][0], item[0]))[
            :arguments.shown]:
        print(f"  {at * scale_ps / 1000.0:12.3f} ns  {path}  {describe(ref_value, dut_value)}", flush=True)


def describe(ref_value, dut_value):
    """Give both values in hex, only the differing span of a wide vector."""
    if ref_value is None or dut_value is None or not re.fullmatch(r"[01]+", ref_value + dut_value):
        return f"release {ref_value}  current {dut_value}"
    reference, current = int(ref_value, 2), int(dut_value, 2)
    if max(len(ref_value), len(dut_value)) <= 32:
        return f"release {reference:x}  current {current:x}"
    difference = reference ^ current
    low = (difference & -difference).bit_length() - 1
    high = difference.bit_length() - 1
    mask = (1 << (high - low + 1)) - 1
    return f"bits [{high}:{low}] release {(reference >> low) & mask:x}  current {(current >> low) & mask:x}"


if __name__ == "__main__":
    main()
