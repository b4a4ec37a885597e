#!/usr/bin/env python3
# Spoil one read-data clock gate of the SRAM wrapper

import argparse
import os
import sys


def fail(text):
    print(f"spoil_sram_read: {text}", flush=True)
    sys.exit(1)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{count} matches of '{old.strip()}' in {where}, expected 1")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write copies of the SRAM wrapper and group gate with one gate broken.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True, help="folder for the spoiled sram_512x64.sv and group_gate.sv")
    parser.add_argument("--fault", choices=["drive", "enable"], required=True,
                        help="drive inverts the clock into the gate's output buffer, enable ties the gate's enable high")
    parser.add_argument("--group", type=int, default=3, help="dout group of 16 flops, 0 to 3")
    arguments = parser.parse_args()
    if not 0 <= arguments.group < 4:
        fail(f"group {arguments.group} is not one of the four dout groups")

    # read the originals
    sources = {}
    for name in ("sram_512x64.sv", "group_gate.sv"):
        path = os.path.join(arguments.rtl, name)
        if not os.path.isfile(path):
            fail(f"no {name} at {path}")
        with open(path) as handle:
            sources[name] = handle.read()
    wrapper = sources["sram_512x64.sv"]
    gate = sources["group_gate.sv"]

    if arguments.fault == "drive":
        # invert the buffer input on one gate only
        gate = replace_once(gate, "module group_gate (", "module group_gate #(\n  parameter bit INVERT_DRIVE = 1'b0\n) (",
                            "group_gate.sv")
        gate = replace_once(gate, ".A (gated),", ".A (gated ^ INVERT_DRIVE),", "group_gate.sv")
        wrapper = replace_once(wrapper, "group_gate u_gate (",
                               f"group_gate #(.INVERT_DRIVE (c == {arguments.group})) u_gate (", "sram_512x64.sv")
        what = f"g_dout[{arguments.group}].u_gate.gated inverted at pin A of u_drive"
    else:
        # hold one gate's enable high
        # Icarus reads a genvar inside a port expression as X, so the
        # spoiled enable goes through its own net.
        wrapper = replace_once(wrapper, "    logic gclk;\n",
                               f"    logic gclk;\n    wire spoiled_enable = (c == {arguments.group}) ? 1'b1 : read_q;\n",
                               "sram_512x64.sv")
        wrapper = replace_once(wrapper, ".enable      (read_q),", ".enable      (spoiled_enable),", "sram_512x64.sv")
        what = f"g_dout[{arguments.group}].u_gate enable tied high"

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "sram_512x64.sv"), "w") as handle:
        handle.write(wrapper)
    with open(os.path.join(arguments.out, "group_gate.sv"), "w") as handle:
        handle.write(gate)
    print(f"spoil_sram_read: wrote {arguments.out} with {what}", flush=True)


if __name__ == "__main__":
    main()
