#!/usr/bin/env python3
# Clock slew against the SDC's clock-path limit
#
# Usage: python3 flow/checks/clock_slew.py [--db ODB] [--spef SPEF | --spef CORNER=SPEF]
#            [--mode NAME=SDC ...] [--corner NAME=LIB,LIB,...] [--work DIR]
# Run it from the repository root, where the SDC files source their parts.
# The defaults are the final database and SPEF of the base flow run, the
# modes func, shift and mbist, and the corners slow and fast. Each mode and
# corner runs in a session of its own. The limit is what the SDC gives with
# set_max_transition on clocks (-clock_path, or neither path flag). Every
# instance pin on a clock network counts, except pins on a port's net,
# whose slew comes from the board's driver or load.

import argparse
import os
import re
import subprocess
import sys

NAME = "clock_slew"
RESULTS = "build/flow/results/ihp-sg13g2/chinook/base"
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = {
    "slow": [
        f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{PDK}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
        f"{PDK}/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib",
    ],
    "fast": [
        f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
        f"{PDK}/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
        f"{PDK}/sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib",
    ],
}
MODES = {
    "func": "flow/sdc/chinook_func.sdc",
    "shift": "flow/sdc/chinook_shift.sdc",
    "mbist": "flow/sdc/chinook_mbist.sdc",
}
SHOWN = 10

# One session: record the clock-path limits while the SDC is read, then walk
# every instance pin that a clock reaches.
SESSION = r"""
set limits [dict create]
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_sdc
proc sta::set_slew_limit_clk {clk rf path_type min_max slew} {
  global limits
  if {$path_type eq "clk" && $min_max eq "max"} {
    foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
      set key [list [get_name $clk] $edge]
      if {![dict exists $limits $key] || $slew < [dict get $limits $key]} {
        dict set limits $key $slew
      }
    }
  }
  sta::set_slew_limit_clk_sdc $clk $rf $path_type $min_max $slew
}

read_db {db}
foreach lib {libs} {
  read_liberty $lib
}
read_sdc {sdc}

dict for {key slew} $limits {
  puts "LIMIT [lindex $key 0] [lindex $key 1] [format %.4f [expr {$slew * 1e9}]]"
}
if {[dict size $limits] == 0} {
  puts "NOLIMIT"
  puts "END"
  exit 0
}

read_spef {spef}
set_propagated_clock [all_clocks]

# report clock drivers that the SPEF leaves without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    # Dummy loads of the tree drive no net and have nothing to annotate.
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] ni {"" NULL} && [llength [get_property $pin clocks]] > 0} {
      puts "UNANNOTATED $name"
    }
  }
}
puts "DRIVERS $unannotated"

set counts [dict create register 0 macro 0 pad 0 cell 0 board 0]
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  foreach pin [get_pins -of_objects $inst] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    # Pins on a port's net see the board's driver or load, not the tree.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [get_ports -quiet -of_objects $net] ne ""} {
      dict incr counts board
      continue
    }
    set kind cell
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isPad]} {
      set kind pad
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    }
    foreach edge {rise fall} {
      set limit inf
      foreach clk $clocks {
        set key [list [get_name $clk] $edge]
        if {[dict exists $limits $key]} {
          set limit [expr {min($limit, [dict get $limits $key])}]
        }
      }
      if {$limit == inf} {
        continue
      }
      set slew [get_property $pin slew_max_$edge]
      puts "PIN [get_full_name $pin] $kind $edge [format %.4f $slew] [format %.4f [expr {$limit * 1e9}]]"
    }
    dict incr counts $kind
  }
}
dict for {kind count} $counts {
  puts "KIND $kind $count"
}
puts "END"
"""


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    sys.exit(0 if passed else 1)


def cannot_run(reason):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", "n/a")


def pairs(values, what):
    table = {}
    for value in values:
        if "=" not in value:
            cannot_run(f"{what} '{value}' is not NAME=VALUE")
        name, text = value.split("=", 1)
        table[name] = text
    return table


parser = argparse.ArgumentParser(description="clock slew against the SDC's clock-path limit")
parser.add_argument("--db", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--spef", action="append", default=[])
parser.add_argument("--mode", action="append", default=[])
parser.add_argument("--corner", action="append", default=[])
parser.add_argument("--work", default="build/checks/clock_slew", help="folder for the session scripts and logs")
arguments = parser.parse_args()

modes = pairs(arguments.mode, "mode") if arguments.mode else dict(MODES)
corners = CORNERS
if arguments.corner:
    corners = {name: text.split(",") for name, text in pairs(arguments.corner, "corner").items()}
spefs = {}
for value in arguments.spef or [f"{RESULTS}/6_final.spef"]:
    if "=" in value:
        corner, path = value.split("=", 1)
        spefs[corner] = path
    else:
        spefs = {corner: value for corner in corners}

# check the inputs
needed = [arguments.db] + list(modes.values()) + list(spefs.values())
needed += [lib for libs in corners.values() for lib in libs]
for path in needed:
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")
for corner in corners:
    if corner not in spefs:
        cannot_run(f"no SPEF for corner {corner}")
print(f"{NAME}: database {arguments.db}")
for corner, libs in corners.items():
    print(f"{NAME}: corner {corner}: SPEF {spefs[corner]}, Liberty {' '.join(os.path.basename(lib) for lib in libs)}")

# time every mode at every corner
line_format = {
    "LIMIT": re.compile(r"^LIMIT (\S+) (rise|fall) ([0-9.]+)$"),
    "PIN": re.compile(r"^PIN (\S+) (register|macro|pad|cell) (rise|fall) ([0-9.]+) ([0-9.]+)$"),
    "KIND": re.compile(r"^KIND (register|macro|pad|cell|board) (\d+)$"),
    "DRIVERS": re.compile(r"^DRIVERS (\d+)$"),
    "UNANNOTATED": re.compile(r"^UNANNOTATED (\S+)$"),
}
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
limited = 0
worst = None
misses = []
for mode, sdc in modes.items():
    for corner, libs in corners.items():
        script = SESSION.replace("{db}", "{" + arguments.db + "}")
        script = script.replace("{libs}", "{" + " ".join(libs) + "}")
        script = script.replace("{sdc}", "{" + sdc + "}")
        script = script.replace("{spef}", "{" + spefs[corner] + "}")
        path = os.path.join(work, f"{mode}_{corner}.tcl")
        with open(path, "w") as handle:
            handle.write(script)
        print(f"{NAME}: {mode} at {corner}: reading {sdc}")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                             capture_output=True, text=True)
        log = os.path.join(work, f"{mode}_{corner}.log")
        with open(log, "w") as handle:
            handle.write(run.stdout + run.stderr)
        lines = [line for line in run.stdout.splitlines()
                 if re.match(r"^(LIMIT|PIN|KIND|DRIVERS|UNANNOTATED|NOLIMIT|END)\b", line)]
        if run.returncode != 0 or "END" not in lines:
            errors = [line for line in (run.stdout + run.stderr).splitlines() if "Error" in line or "ERROR" in line]
            cannot_run(f"the {mode} {corner} session stopped ({errors[0] if errors else 'see ' + log})")
        if "NOLIMIT" in lines:
            print(f"{NAME}: {mode}: the SDC sets no clock-path limit, mode skipped")
            break
        limits = []
        kinds = []
        pins = 0
        bare = []
        for line in lines:
            tag = line.split()[0]
            if tag in ("END",):
                continue
            match = line_format[tag].match(line)
            if not match:
                cannot_run(f"unparsed line in {log}: {line}")
            if tag == "LIMIT":
                limits.append(f"{match.group(1)} {match.group(2)} {match.group(3)} ns")
            elif tag == "KIND":
                if match.group(1) == "board":
                    print(f"{NAME}: {mode} at {corner}: {match.group(2)} pins on port nets left out")
                else:
                    kinds.append(f"{match.group(2)} {match.group(1)}")
            elif tag == "DRIVERS":
                print(f"{NAME}: {mode} at {corner}: {match.group(1)} drivers without parasitics in all")
            elif tag == "UNANNOTATED":
                bare.append(match.group(1))
            else:
                pins += 1
                pin, kind, edge = match.group(1), match.group(2), match.group(3)
                slew, limit = float(match.group(4)), float(match.group(5))
                ratio = slew / limit
                entry = (ratio, slew, limit, pin, kind, edge, mode, corner)
                if worst is None or ratio > worst[0]:
                    worst = entry
                if slew > limit:
                    misses.append(entry)
        limited += 1
        print(f"{NAME}: {mode} at {corner}: limits {', '.join(limits)}")
        print(f"{NAME}: {mode} at {corner}: {pins} pin edges on {', '.join(kinds)} pins")
        if pins == 0:
            cannot_run(f"no clock pin found in {mode} at {corner}")
        if bare:
            cannot_run(f"{len(bare)} clock drivers have no parasitics in {spefs[corner]}, first {bare[0]}")

if limited == 0:
    print(f"{NAME}: no SDC sets set_max_transition -clock_path on a clock, so there is no limit to check")
    result(False, "n/a", "n/a")

ratio, slew, limit, pin, kind, edge, mode, corner = worst
print(f"{NAME}: worst {pin} ({kind}, {edge}) {slew:.3f} ns against {limit:.3f} ns in {mode} at {corner}")
misses.sort(reverse=True)
for ratio, slew, limit, pin, kind, edge, mode, corner in misses[:SHOWN]:
    print(f"{NAME}: miss: {pin} ({kind}, {edge}) {slew:.3f} ns over {limit:.3f} ns in {mode} at {corner}")
print(f"{NAME}: {len(misses)} pin edges over the limit in {limited} mode and corner runs")
result(not misses, f"{worst[1]:.3f}", f"{worst[2]:.3f}")
