#!/usr/bin/env python3
# Internal signals of the release comparison

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO_CLOCK = "A_CLK"
MACRO_MODELS = [f"{KIT}/sg13g2_sram/verilog/{MACRO}.v",
                f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
MACRO_MODEL = "i_SRAM_1P_behavioral_bm_bist"
MACRO_MEMORY = "memory"
MACRO_OUTPUT = "dr_r"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
CHUNK = 200
SIDES = {"ref": "release", "dut": "current"}


class Failure(Exception):
    pass


def say(text):
    print(f"internal_list: {text}", flush=True)


def code_only(text):
    """Blank out comments and strings, keeping every offset."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def blank(text, pattern):
    return re.sub(pattern, lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def declarations(text):
    """Map each declared variable of a source to its direction, type, packed and unpacked dimensions."""
    code = code_only(text)
    typedefs = re.findall(r"\btypedef\b[^{};]*\{.*?\}\s*([A-Za-z_]\w*)\s*;", code, re.S)
    typedefs += re.findall(r"\btypedef\s+(?:logic|bit)\b[^;{]*?([A-Za-z_]\w*)\s*;", code)

    # keep struct members and the locals of functions and tasks out
    code = blank(code, r"\btypedef\b[^;]*?\{.*?\}\s*\w+\s*;")
    code = blank(code, r"\bfunction\b.*?\bendfunction\b")
    code = blank(code, r"\btask\b.*?\bendtask\b")

    types = ["logic", "reg", "bit", "wire"] + typedefs
    head = re.compile(rf"(?<![\w$.'])(?:(input|output|inout)\s+)?({'|'.join(types)})\b\s*(?:signed\b\s*)?"
                      r"((?:\[[^\[\]]*\]\s*)*)")
    declarator = re.compile(r"\s*([A-Za-z_]\w*)\s*((?:\[[^\[\]]*\]\s*)*)")
    found = {}
    for match in head.finditer(code):
        direction, kind, packed = match.group(1), match.group(2), match.group(3)
        position = match.end()
        while True:
            name = declarator.match(code, position)
            if not name:
                break
            after = name.end()
            rest = code[after:after + 1]
            if rest == "=":
                depth = 0
                while after < len(code):
                    character = code[after]
                    if character in "([{":
                        depth += 1
                    elif character in ")]}":
                        if depth == 0:
                            break
                        depth -= 1
                    elif character in ",;" and depth == 0:
                        break
                    after += 1
                rest = code[after:after + 1]
            if rest not in (",", ";", ")"):
                break
            found.setdefault(name.group(1), (direction, kind, dimensions(packed), dimensions(name.group(2))))
            if rest != ",":
                break
            following = code[after + 1:after + 80].lstrip()
            if re.match(r"(?:input|output|inout|logic|reg|bit|wire)\b", following):
                break
            position = after + 1
    return found


def dimensions(text):
    return [" ".join(item.split()) for item in re.findall(r"\[([^\[\]]*)\]", text)]


def parameters(texts):
    """Collect the integer parameters of some sources, by name."""
    values = {}
    pattern = re.compile(r"\b(?:localparam|parameter)\s+(?:int\s+|integer\s+|int\s+unsigned\s+)?"
                         r"([A-Za-z_]\w*)\s*=\s*([^;,]+?)\s*(?=[;,)])")
    for text in texts:
        for name, expression in pattern.findall(code_only(text)):
            values.setdefault(name, expression)
    return values


def evaluate(expression, values, depth=0):
    if depth > 20:
        raise Failure(f"the parameters of {expression} refer to each other")
    text = re.sub(r"\b\d+'\s*\(", "(", expression)
    text = re.sub(r"\$clog2\s*\(", "clog2(", text)

    def substitute(match):
        name = match.group(0)
        if name == "clog2":
            return name
        if name not in values:
            raise Failure(f"cannot evaluate {expression}: no integer parameter {name}")
        return f"({evaluate(values[name], values, depth + 1)})"

    text = re.sub(r"\b[A-Za-z_]\w*\b", substitute, text).replace("/", "//")
    try:
        return int(eval(text, {"__builtins__": {}}, {"clog2": lambda n: max(0, (int(n) - 1).bit_length())}))
    except Exception as error:
        raise Failure(f"cannot evaluate {expression}: {error}")


def index_range(dimension, values):
    """Return the indices of one dimension, left to right."""
    if ":" in dimension:
        left, right = (evaluate(part, values) for part in dimension.split(":", 1))
    else:
        left, right = 0, evaluate(dimension, values) - 1
    step = 1 if right >= left else -1
    return list(range(left, right + step, step))


def run_yosys(side, copies, out):
    """Flatten one copy with yosys and return its netlist."""
    files = os.path.join(copies, side, "files.f")
    if not os.path.isfile(files):
        raise Failure(f"no {files}")
    with open(files) as handle:
        sources = [line.strip() for line in handle if line.strip()]
    for path in KIT_LIBERTY + sources:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    netlist = os.path.join(out, f"{side}_flat.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = "; ".join([f"read_liberty -lib {path}" for path in KIT_LIBERTY] +
                       [f"read_slang --top {side}_chinook {' '.join(sources)}", "proc", "flatten",
                        f"write_json {netlist}"])
    log = os.path.join(out, f"{side}_yosys.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=600).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"yosys ran longer than 600 s on the {SIDES[side]} copy, see {log}")
    if code != 0 or not os.path.isfile(netlist):
        raise Failure(f"yosys failed with exit {code} on the {SIDES[side]} copy, see {log}")
    with open(netlist) as handle:
        design = json.load(handle)
    top = design["modules"].get(f"{side}_chinook")
    if top is None:
        raise Failure(f"the {SIDES[side]} netlist has no module {side}_chinook")
    return design, top


def source_file(attributes, copies, side):
    source = attributes.get("src", "")
    path = source.split("|")[0].rsplit(":", 1)[0]
    if not path:
        raise Failure(f"a register of the {SIDES[side]} copy has no source location")
    full = os.path.join(copies, side, os.path.basename(path))
    if not os.path.isfile(full):
        raise Failure(f"{full}, named by the netlist, is missing")
    return full


def registers(top, copies, side):
    """Return the flops and memories of a flat netlist by variable, with bits and source file."""
    found = {}
    nets = {name: net for name, net in top["netnames"].items() if not net.get("hide_name")}
    for cell, content in top["cells"].items():
        if content["type"] not in FLOP_TYPES:
            continue
        match = re.match(r"\$driver\$(.*?)(?:\$\d+)?$", cell)
        if not match:
            raise Failure(f"the {SIDES[side]} flop {cell} has no variable name")
        # drop entry, slice and member selects down to the variable's own net
        name = match.group(1)
        while name not in nets:
            shorter = re.sub(r"(?:\[[^\[\]]*\]|\.[A-Za-z_]\w*)$", "", name)
            if shorter == name or "." not in shorter:
                raise Failure(f"the {SIDES[side]} flop {cell} drives no variable of the netlist")
            name = shorter
        width = len(content["connections"].get("Q", []))
        entry = found.setdefault(name, {"bits": 0, "width": len(nets[name]["bits"]),
                                        "file": source_file(content["attributes"], copies, side)})
        entry["bits"] += width
    for name, memory in top.get("memories", {}).items():
        bits = int(memory["width"]) * int(memory["size"])
        found[name] = {"bits": bits, "width": bits, "file": source_file(memory["attributes"], copies, side)}
    return found


def total_bits(declaration, values):
    total = 1
    for dimension in declaration[2] + declaration[3]:
        total *= len(index_range(dimension, values))
    return total


def split(name, declaration, bits, values):
    """List the elements of a variable: its unpacked entries, or the entries of its first packed dimension."""
    direction, kind, packed, unpacked = declaration
    typed = kind not in ("logic", "reg", "bit", "wire")
    if not typed and total_bits(declaration, values) != bits:
        raise Failure(f"{name} is declared with {total_bits(declaration, values)} bits, but has {bits}")
    if unpacked:
        indices = [[]]
        for dimension in unpacked:
            indices = [index + [value] for index in indices for value in index_range(dimension, values)]
    elif len(packed) >= 2 or (typed and packed):
        indices = [[value] for value in index_range(packed[0], values)]
    else:
        return [("", bits)]
    if bits % len(indices):
        raise Failure(f"{name} has {bits} flops, which do not divide into {len(indices)} entries")
    return [("".join(f"[{value}]" for value in index), bits // len(indices)) for index in indices]


def describe(declaration):
    direction, kind, packed, unpacked = declaration
    return (f"{kind} " + "".join(f"[{item}]" for item in packed) + " NAME" +
            "".join(f" [{item}]" for item in unpacked)).replace("  ", " ")


def read(path):
    with open(path) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="List the internal signals that both copies share, "
                                                 "and write their comparison.")
    parser.add_argument("--copies", required=True, help="folder written by make_copies.py")
    parser.add_argument("--out", required=True, help="folder for the netlists, the list and the checks")
    arguments = parser.parse_args()
    copies = os.path.abspath(arguments.copies)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for name in ["internal_sizes.svh", "internal_checks.svh", "internal_list.json", "internal_list.txt"]:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    if shutil.which("yosys") is None:
        raise Failure("yosys is not on PATH")

    # flatten both copies
    netlists = {}
    for side in SIDES:
        say(f"flattening the {SIDES[side]} copy with yosys and slang")
        netlists[side] = run_yosys(side, copies, out)

    # read the declarations and parameters of each copy
    sources = {}
    for side in SIDES:
        with open(os.path.join(copies, side, "files.f")) as handle:
            paths = [line.strip() for line in handle if line.strip()]
        texts = {path: read(path) for path in paths}
        packages = [text for text in texts.values() if re.search(r"^\s*package\b", code_only(text), re.M)]
        sources[side] = {path: (declarations(text), parameters([text] + packages)) for path, text in texts.items()}

    signals = []
    skipped = []

    def add(group, name, element, width, reference=None, current=None, typed=False):
        signals.append({"group": group, "name": name + element, "width": width, "typed": typed,
                        "ref": reference or f"u_ref.{name}{element}", "dut": current or f"u_dut.{name}{element}"})

    # SRAM pins, sampled on each macro's rising clock
    macros = {}
    inputs = {}
    for side, (design, top) in netlists.items():
        if MACRO not in design["modules"]:
            raise Failure(f"the {SIDES[side]} netlist has no {MACRO}")
        ports = design["modules"][MACRO]["ports"]
        inputs[side] = [(pin, len(port["bits"])) for pin, port in ports.items() if port["direction"] == "input"]
        macros[side] = sorted(cell for cell, content in top["cells"].items() if content["type"] == MACRO)
    if inputs["ref"] != inputs["dut"] or MACRO_CLOCK not in dict(inputs["ref"]) or "A_ADDR" not in dict(inputs["ref"]):
        raise Failure(f"the two netlists give {MACRO} different inputs, or none named {MACRO_CLOCK} and A_ADDR")
    for cell in sorted(set(macros["ref"]) ^ set(macros["dut"])):
        skipped.append((cell, "SRAM macro in one copy only"))
    shared_macros = [cell for cell in macros["ref"] if cell in macros["dut"]]
    if not shared_macros:
        raise Failure(f"no {MACRO} instance in both copies")
    pins = [pin for pin in inputs["ref"] if pin[0] != MACRO_CLOCK]
    depth = 2 ** dict(pins)["A_ADDR"]

    # find the state of the kit's functional model, which alignment copies
    models = ""
    for path in MACRO_MODELS:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
        models += code_only(read(path))
    for pattern in [rf"\b{MACRO_MODEL}\s*\(", rf"\breg\b[^;]*\b{MACRO_MEMORY}\s*\[",
                    rf"\breg\b[^;]*\b{MACRO_OUTPUT}\s*;"]:
        if not re.search(pattern, models):
            raise Failure(f"the kit's SRAM model does not match {pattern}, so its state cannot be aligned")

    # sample every input but the clock
    sram = []
    for number, cell in enumerate(shared_macros):
        first = len(signals)
        add("sram", f"{cell}.{MACRO_CLOCK} rise", "", 1, f"sram_{number}_ref_rose", f"sram_{number}_dut_rose")
        for pin, width in pins:
            add("sram", f"{cell}.{pin}", "", width, f"sram_{number}_ref_{pin}", f"sram_{number}_dut_{pin}")
        sram.append((number, cell, first))

    # registers present in both copies
    flops = {side: registers(top, copies, side) for side, (design, top) in netlists.items()}
    wrappers = {cell.rsplit(".", 1)[0] + ".dout" for cell in shared_macros}
    compared_registers = 0
    compared_bits = 0
    mapped = []
    partial = []
    entries = []
    for name in sorted(set(flops["ref"]) | set(flops["dut"])):
        if name not in flops["dut"]:
            skipped.append((name, f"register of the release only, {flops['ref'][name]['bits']} bits"))
            continue
        if name not in flops["ref"]:
            skipped.append((name, f"register of the current RTL only, {flops['dut'][name]['bits']} bits"))
            continue
        variable = name.rsplit(".", 1)[-1]
        shapes = {}
        for side in SIDES:
            entry = flops[side][name]
            found, values = sources[side][entry["file"]]
            if variable not in found:
                raise Failure(f"no declaration of {variable} in {entry['file']}")
            shapes[side] = (found[variable], split(name, found[variable], entry["width"], values))
        if flops["ref"][name]["bits"] != flops["dut"][name]["bits"]:
            skipped.append((name, f"{flops['ref'][name]['bits']} bits in the release, "
                                  f"{flops['dut'][name]['bits']} in the current RTL"))
            continue
        if sorted(shapes["ref"][1]) != sorted(shapes["dut"][1]):
            skipped.append((name, f"declared as {describe(shapes['ref'][0])} in the release and "
                                  f"{describe(shapes['dut'][0])} in the current RTL, with no common entries"))
            continue
        if describe(shapes["ref"][0]) != describe(shapes["dut"][0]):
            mapped.append((name, f"entry by entry, {describe(shapes['ref'][0])} in the release and "
                                 f"{describe(shapes['dut'][0])} in the current RTL"))
        if flops["ref"][name]["bits"] != flops["ref"][name]["width"]:
            partial.append((name, f"{flops['ref'][name]['bits']} of its {flops['ref'][name]['width']} bits are flops, "
                                  "compared whole"))
        group = "sram" if name in wrappers else "register"
        typed = shapes["dut"][0][1] not in ("logic", "reg", "bit", "wire")
        for element, width in shapes["ref"][1]:
            entries.append((group, name, element, width, typed))
        compared_registers += 1
        compared_bits += flops["ref"][name]["width"]
    for group, name, element, width, typed in sorted(entries, key=lambda item: item[0] != "sram"):
        add(group, name, element, width, typed=typed)

    # signals between the units of the core
    core = {}
    core_values = {}
    for side in SIDES:
        path = os.path.join(copies, side, "chinook_core.sv")
        if path not in sources[side]:
            raise Failure(f"{path} is not one of the copy's files")
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", code_only(read(path)), re.S)
        if not header:
            raise Failure(f"no port list in {path}")
        found, core_values[side] = sources[side][path]
        ports = set(declarations(header.group(1) + ")"))
        core[side] = {name: value for name, value in found.items() if name not in ports}
    register_paths = set(flops["ref"]) | set(flops["dut"])
    core_signals = 0
    for name in sorted(set(core["ref"]) | set(core["dut"])):
        path = f"u_core.{name}"
        if name not in core["ref"] or name not in core["dut"]:
            copy = "current RTL" if name in core["dut"] else "release"
            skipped.append((path, f"core signal of the {copy} only"))
            continue
        if describe(core["ref"][name]) != describe(core["dut"][name]):
            skipped.append((path, f"declared as {describe(core['ref'][name])} in the release and "
                                  f"{describe(core['dut'][name])} in the current RTL"))
            continue
        if path in register_paths:
            continue
        if core["ref"][name][1] not in ("logic", "reg", "bit", "wire"):
            raise Failure(f"core signal {name} has a type of its own")
        values = core_values["ref"]
        elements = split(path, core["ref"][name], total_bits(core["ref"][name], values), values)
        for element, element_width in elements:
            add("core", path, element, element_width)
        core_signals += 1

    if not signals:
        raise Failure("no internal signal to compare")
    widest = max(signal["width"] for signal in signals)
    groups = {group: [signal for signal in signals if signal["group"] == group]
              for group in ["sram", "core", "register"]}

    # write the sizes and the checks that the pair top includes
    with open(os.path.join(out, "internal_sizes.svh"), "w") as handle:
        handle.write("// Internal comparison sizes\n\n")
        handle.write(f"localparam int INTERNAL_SIGNALS = {len(signals)};\n")
        handle.write(f"localparam int INTERNAL_WIDTH = {widest};\n")

    lines = ["// Internal comparison checks", ""]
    for number, cell, first in sram:
        lines.append(f"// sample {cell} of both copies")
        for side in SIDES:
            lines.append(f"logic sram_{number}_{side}_rose = 1'b0;")
            for pin, width in pins:
                lines.append(f"logic [{width - 1}:0] sram_{number}_{side}_{pin} = '0;")
        for side in SIDES:
            lines.append(f"always @(posedge u_{side}.{cell}.{MACRO_CLOCK}) begin")
            lines.append(f"  sram_{number}_{side}_rose = 1'b1;")
            for pin, width in pins:
                lines.append(f"  sram_{number}_{side}_{pin} = u_{side}.{cell}.{pin};")
            lines.append("end")
        lines.append("")

    def check(index, signal):
        return [f"if ({signal['ref']} !== {signal['dut']}) begin",
                f"  internal_differ({index}, \"{signal['name']}\", INTERNAL_WIDTH'({signal['ref']}),",
                f"                  INTERNAL_WIDTH'({signal['dut']}));",
                "end"]

    lines.append("// compare each macro's pins after its rising clock")
    lines.append("function automatic void compare_sram();")
    for number, cell, first in sram:
        lines.append(f"  if (sram_{number}_ref_rose || sram_{number}_dut_rose) begin")
        lines += ["    " + line for line in check(first, signals[first])]
        lines.append(f"    if (sram_{number}_ref_rose && sram_{number}_dut_rose) begin")
        for offset in range(len(pins)):
            lines += ["      " + line for line in check(first + 1 + offset, signals[first + 1 + offset])]
        lines.append(f"      mark_compared({first + 1}, {len(pins)});")
        lines.append("    end")
        lines.append(f"    sram_{number}_ref_rose = 1'b0;")
        lines.append(f"    sram_{number}_dut_rose = 1'b0;")
        lines.append("  end")
        lines.append(f"  mark_compared({first}, 1);")
    lines.append("endfunction")
    lines.append("")

    start = sram[-1][2] + 1 + len(pins)
    chunks = []
    for first in range(start, len(signals), CHUNK):
        number = len(chunks)
        chunks.append(number)
        lines.append(f"function automatic void compare_state_{number}();")
        last = min(len(signals), first + CHUNK)
        for index in range(first, last):
            lines += ["  " + line for line in check(index, signals[index])]
        lines.append(f"  mark_compared({first}, {last - first});")
        lines.append("endfunction")
        lines.append("")
    lines.append("// compare every internal signal once")
    lines.append("function automatic void compare_internal();")
    lines.append("  compare_sram();")
    for number in chunks:
        lines.append(f"  compare_state_{number}();")
    lines.append("endfunction")
    lines.append("")
    lines.append("// give the current copy the release copy's registers and SRAM contents")
    lines.append("function automatic void align_state();")
    lines.append("  int entries;")
    lines.append("  int words;")
    lines.append("  entries = 0;")
    lines.append("  words = 0;")
    for signal in signals:
        if signal["group"] == "core" or signal["ref"].startswith("sram_"):
            continue
        lines.append(f"  if ({signal['ref']} !== {signal['dut']}) begin")
        if signal["typed"]:
            lines.append(f"    {signal['dut']} = type({signal['dut']})'({signal['ref']});")
        else:
            lines.append(f"    {signal['dut']} = {signal['ref']};")
        lines.append("    entries = entries + 1;")
        lines.append("  end")
    for number, cell, first in sram:
        model = f"{cell}.{MACRO_MODEL}"
        lines.append(f"  for (int word = 0; word < {depth}; word++) begin")
        lines.append(f"    if (u_ref.{model}.{MACRO_MEMORY}[word] !== u_dut.{model}.{MACRO_MEMORY}[word]) begin")
        lines.append(f"      u_dut.{model}.{MACRO_MEMORY}[word] = u_ref.{model}.{MACRO_MEMORY}[word];")
        lines.append("      words = words + 1;")
        lines.append("    end")
        lines.append("  end")
        lines.append(f"  if (u_ref.{model}.{MACRO_OUTPUT} !== u_dut.{model}.{MACRO_OUTPUT}) begin")
        lines.append(f"    u_dut.{model}.{MACRO_OUTPUT} = u_ref.{model}.{MACRO_OUTPUT};")
        lines.append("    words = words + 1;")
        lines.append("  end")
    lines.append('  $display("compare: at %0.3f ns the current copy takes %0d register entries and %0d SRAM words '
                 'of the release copy", $realtime, entries, words);')
    lines.append("endfunction")
    with open(os.path.join(out, "internal_checks.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # write the list for the runner and the reader
    summary = {
        "signals": len(signals),
        "bits": sum(signal["width"] for signal in signals),
        "sram": {"macros": len(shared_macros), "pins": len(pins), "signals": len(groups["sram"])},
        "core": {"signals": core_signals, "elements": len(groups["core"])},
        "registers": {"variables": compared_registers, "bits": compared_bits, "elements": len(entries)},
        "mapped": [{"name": name, "how": how} for name, how in mapped + partial],
        "not_compared": [{"name": name, "reason": reason} for name, reason in skipped],
        "names": [signal["name"] for signal in signals],
    }
    with open(os.path.join(out, "internal_list.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(out, "internal_list.txt"), "w") as handle:
        handle.write("# compared\n")
        for signal in signals:
            handle.write(f"{signal['group']:9} {signal['width']:4} {signal['name']}\n")
        handle.write("# mapped\n")
        for name, how in mapped + partial:
            handle.write(f"{name}: {how}\n")
        handle.write("# not compared\n")
        for name, reason in skipped:
            handle.write(f"{name}: {reason}\n")

    say(f"SRAM accesses: {len(shared_macros)} macros, {len(pins)} input pins each and the clock rise, "
        f"sampled on every rising {MACRO_CLOCK}")
    say(f"registers: {compared_registers} in both copies compared, {compared_bits} bits, "
        f"{summary['registers']['elements']} entries (the SRAM read data registers included)")
    say(f"core signals: {core_signals} compared, {len(groups['core'])} entries")
    for name, how in mapped + partial:
        say(f"{name}: {how}")
    say(f"not compared: {len(skipped)}")
    for name, reason in skipped:
        say(f"  {name}: {reason}")
    say(f"{len(signals)} internal signals, {summary['bits']} bits, widest {widest}, "
        f"checks in {os.path.join(out, 'internal_checks.svh')}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        say(f"FAILED: {error}")
        sys.exit(1)
