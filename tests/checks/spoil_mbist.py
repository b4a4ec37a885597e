#!/usr/bin/env python3
# Spoil one SRAM in a netlist copy

import argparse
import os
import re
import sys

COLLARS = ["u_align_ram0", "u_align_ram1", "u_map_ram0", "u_map_ram1", "u_map_ram2", "u_map_ram3", "u_resid_ram"]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(text):
    print(f"spoil_mbist: {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one SRAM broken for the BIST.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--collar", choices=COLLARS, default="u_map_ram2")
    parser.add_argument("--fault", choices=["dout", "wen"], default="dout",
                        help="dout ties one read data bit to a constant, wen cuts the BIST write enable")
    parser.add_argument("--bit", type=int, default=17, help="read data bit for --fault dout")
    parser.add_argument("--value", choices=["0", "1"], default="0", help="constant for --fault dout")
    arguments = parser.parse_args()
    if not 0 <= arguments.bit < 64:
        fail(f"bit {arguments.bit} is not a bit of a 64-bit word")
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()

    # find the macro instance
    instance = re.compile(rf"^\s*{MACRO}\s+\\u_core\.{arguments.collar}\.u_macro\s*\(.*?\);", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances of {MACRO} for {arguments.collar} in {arguments.netlist}, expected 1")
    start, end = found[0].span()
    block = found[0].group(0)

    if arguments.fault == "wen":
        # cut the BIST write enable
        spoiled, count = re.subn(r"\.A_BIST_WEN\([^)]*\)", ".A_BIST_WEN(1'b0)", block)
        if count != 1:
            fail(f"{count} A_BIST_WEN pins on the {arguments.collar} macro, expected 1")
        extra = ""
        what = f"A_BIST_WEN of {arguments.collar} tied low"
    else:
        # Move the macro's output bit to a spare net and drive the original
        # net, which feeds the wrapper's read register, with the constant.
        dout = re.search(r"\.A_DOUT\(\{(.*?)\}\)", block, re.S)
        if dout is None:
            fail(f"no A_DOUT bus on the {arguments.collar} macro")
        nets = [net.strip() for net in dout.group(1).split(",")]
        if len(nets) != 64:
            fail(f"A_DOUT of the {arguments.collar} macro has {len(nets)} nets, expected 64")
        net = nets[63 - arguments.bit]
        if not net or net.startswith("1'b") or net.startswith("1'h"):
            fail(f"A_DOUT[{arguments.bit}] of the {arguments.collar} macro is '{net}', not a net")
        nets[63 - arguments.bit] = "spoil_dout"
        bus = ",\n    ".join(name if not name.startswith("\\") else name + " " for name in nets)
        spoiled = block[:dout.start(1)] + bus + block[dout.end(1):]
        spoiled = " wire spoil_dout;\n" + spoiled
        extra = f" assign {net} = 1'b{arguments.value};\n"
        what = f"A_DOUT[{arguments.bit}] of {arguments.collar} stuck at {arguments.value} ({net.lstrip(chr(92))})"

    # drive the constant at the end of the module
    text = text[:start] + spoiled + text[end:]
    close = text.rfind("\nendmodule")
    if close < 0:
        fail(f"no endmodule in {arguments.netlist}")
    text = text[:close + 1] + extra + text[close + 1:]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"spoil_mbist: {arguments.out} has {what}", flush=True)


if __name__ == "__main__":
    main()
