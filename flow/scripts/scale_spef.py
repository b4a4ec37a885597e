#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file."""

import argparse
import sys


def scale_file(source, target, factor):
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            keyword = fields[0]

            # scale each net's total capacitance
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"unparsed net header: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                nets += 1
                continue
            if keyword.startswith("*"):
                section = keyword
                out.write(line)
                continue

            # scale ground and coupling capacitances alike
            if section == "*CAP":
                if len(fields) not in (3, 4):
                    raise ValueError(f"unparsed capacitance: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                continue
            out.write(line)
    if nets == 0:
        raise ValueError(f"no *D_NET in {source}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    try:
        nets = scale_file(args.source, args.target, args.factor)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets, capacitance times {args.factor} into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
