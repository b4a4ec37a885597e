#!/usr/bin/env bash
# Register group list on good and bad inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
record=${1:-build/power_table/record11}
power=${2:-build/signoff/record11/power}
scratch=${3:-build/checks/group_list}
script=${4:-flow/scripts/group_list.py}
table=runs/power_release_1_1.rst
bad=$scratch/bad
logs=$scratch/runs
mkdir -p "$bad" "$logs"
rm -f "$scratch"/*.rst
failures=0

for input in "$record/holds.tsv" "$record/netlist.tsv" "$power/instances.tsv" "$table" "$script"; do
  if [[ ! -s $input ]]; then
    echo "group_list_bad_inputs: no input at $input"
    exit 1
  fi
done

# run the list and compare its verdict and reason with the ones expected
expect() {
  local name=$1 verdict=$2 reason=$3
  shift 3
  echo "group_list_bad_inputs: $name, expecting $verdict${reason:+ ($reason)}"
  echo "  \$ $*"
  timeout 600 "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local line
  line=$(tail -1 "$logs/$name.log")
  echo "  | $line"
  echo "  exit $code"
  if [[ $verdict == PASS && $code -eq 0 && $line == "group_list: PASS" ]] ||
     [[ $verdict == FAIL && $code -eq 1 && $line == "group_list: FAIL: "*"$reason"* ]]; then
    echo "group_list_bad_inputs: $name as expected"
  else
    echo "group_list_bad_inputs: $name NOT as expected, see $logs/$name.log"
    failures=$((failures + 1))
  fi
}

list="python3 $script"
good="--holds $record/holds.tsv --netlist $record/netlist.tsv --power $power --table $table"

# spoil copies of the inputs
echo "group_list_bad_inputs: writing spoiled inputs to $bad"
mkdir -p "$bad/no_internal" "$bad/cut_power" "$bad/odd_power"
cut -f1-5 "$record/holds.tsv" > "$bad/no_loads.tsv"
cut -f1,2,4- "$power/instances.tsv" > "$bad/no_internal/instances.tsv"
head -n 3000 "$record/holds.tsv" > "$bad/cut_holds.tsv"
head -n 100000 "$record/netlist.tsv" > "$bad/cut_netlist.tsv"
head -c 7000000 "$power/instances.tsv" > "$bad/cut_power/instances.tsv"
sed '1000a\u_core.u_align_ctrl.ar_queue[0]  enable  _30289_' "$record/holds.tsv" > "$bad/odd_holds.tsv"
sed '5000a\I u_core.u_align_ctrl.ar_queue[0] sg13g2_dfrbp_1 CLK' "$record/netlist.tsv" | tr ' ' '\t' \
  > "$bad/odd_netlist.tsv"
sed '20000a\_45019_\tsg13g2_inv_2\t2.0e-10\tnone\t1.1e-10\t1.2e-9' "$power/instances.tsv" \
  > "$bad/odd_power/instances.tsv"
sed '/^   \* - ``u_core.u_clock_reset.u_lane_gate.u_cell``$/{n;/^     - ``_15566_``$/a\     see the note on the line engine
}' "$table" > "$bad/odd_table.rst"
sed '/^     - ``_23510_`` and 1 more$/{n;s/256/255/}' "$table" > "$bad/changed_table.rst"
for spoiled in no_loads.tsv no_internal/instances.tsv cut_holds.tsv cut_netlist.tsv cut_power/instances.tsv \
               odd_holds.tsv odd_netlist.tsv odd_power/instances.tsv odd_table.rst changed_table.rst; do
  echo "group_list_bad_inputs: $spoiled has $(wc -l < "$bad/$spoiled") lines"
done
if cmp -s "$table" "$bad/odd_table.rst" || cmp -s "$table" "$bad/changed_table.rst"; then
  echo "group_list_bad_inputs: a spoiled table is no different from $table"
  failures=$((failures + 1))
fi

expect good PASS "" $list --predict $good --members "$scratch/members.tsv" --out "$scratch/good.rst"
expect no_loads_column FAIL "no column loads" \
  $list --predict $good --holds "$bad/no_loads.tsv" --out "$scratch/no_loads_column.rst"
expect no_internal_column FAIL "no column internal_w" \
  $list --predict $good --power "$bad/no_internal" --out "$scratch/no_internal_column.rst"
expect cut_holds FAIL "not found here" \
  $list --predict $good --holds "$bad/cut_holds.tsv" --out "$scratch/cut_holds.rst"
expect cut_netlist FAIL "incomplete" \
  $list --predict $good --netlist "$bad/cut_netlist.tsv" --out "$scratch/cut_netlist.rst"
expect cut_power FAIL "unparsed line" \
  $list --predict $good --power "$bad/cut_power" --out "$scratch/cut_power.rst"
expect odd_holds FAIL "unparsed line 1001" \
  $list --predict $good --holds "$bad/odd_holds.tsv" --out "$scratch/odd_holds.rst"
expect odd_netlist FAIL "unparsed line 5001" \
  $list --predict $good --netlist "$bad/odd_netlist.tsv" --out "$scratch/odd_netlist.rst"
expect odd_power FAIL "unparsed line 20001" \
  $list --predict $good --power "$bad/odd_power" --out "$scratch/odd_power.rst"
expect odd_table FAIL "unparsed line" \
  $list --predict $good --table "$bad/odd_table.rst" --out "$scratch/odd_table.rst"
expect changed_table FAIL "not found here" \
  $list --predict $good --table "$bad/changed_table.rst" --out "$scratch/changed_table.rst"
expect no_power FAIL "no print instance table" \
  $list --predict $good --power "$bad/absent" --out "$scratch/no_power.rst"
expect no_after_netlist FAIL "needs --after" \
  $list --measure $good --after "$power" --out "$scratch/no_after_netlist.rst"

# measure the release 1.1 run against itself
expect same_run PASS "" $list --measure $good --after "$power" --after-netlist "$record/netlist.tsv" \
  --out "$scratch/same_run.rst"

# build a small gated design from the gated groups
# Each cluster gets a gate, its driver and a leaf, with powers that the
# measurement must give back. One group stays on a leaf under a root gate,
# shared with a flop of no group.
rm -rf "$scratch/after" "$scratch/after_short"
mkdir -p "$scratch/after" "$scratch/after_short"
if [[ -s $scratch/members.tsv ]]; then
  python3 - "$scratch/members.tsv" "$record/netlist.tsv" "$power/instances.tsv" "$scratch/after" <<'EOF'
import collections
import re
import sys

members_path, netlist_path, power_path, out = sys.argv[1:]
groups = collections.OrderedDict()
for line in open(members_path).read().splitlines()[1:]:
    region, enable, flop, loads, gates, decision = line.split("\t")
    if decision == "gated":
        groups.setdefault((region, enable), {"loads": float(loads), "gates": int(gates), "flops": []})
        groups[(region, enable)]["flops"].append(flop)
masters = {}
cells = {}
for line in open(netlist_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "M":
        masters[fields[1]] = line
    elif fields[0] == "I":
        cells[fields[1].replace("\\", "")] = fields[2]
power = {}
for line in open(power_path).read().splitlines()[1:]:
    fields = line.split("\t")
    power[fields[0].replace("\\", "")] = [float(value) for value in fields[2:5]]

instances = []
rows = []
expected = []


def add(name, cell, pins, internal, switching, leakage):
    instances.append("\t".join(["I", name, cell] + [item for pin in pins for item in pin]))
    rows.append(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}")


add("u_core.u_clock_reset.u_lane_gate.u_cell", "sg13g2_slgcp_1",
    [("CLK", "clk_in"), ("GATE", "root_enable"), ("SCE", "scan"), ("GCLK", "clk_root")], 3e-6, 1e-6, 4e-10)
add("clkbuf_test_trunk", "sg13g2_buf_8", [("A", "clk_root"), ("X", "clk_trunk")], 8e-6, 5e-6, 3e-10)
add("clkbuf_test_shared", "sg13g2_buf_4", [("A", "clk_trunk"), ("X", "clk_shared")], 6e-6, 3e-6, 2e-10)
add("u_test.other_flop$_DFF_P_", "sg13g2_dfrbp_1",
    [("CLK", "clk_shared"), ("D", "other_d"), ("Q", "other_q"), ("RESET_B", "reset")], 4e-6, 1e-7, 1e-10)
kept = next(key for key in groups if key[0].endswith("u_lane_gate.u_cell"))
for number, ((region, enable), group) in enumerate(groups.items()):
    loads = group["loads"]
    flops = group["flops"]
    names = [re.sub(r"\$.*$", "", flop) + ("$_DFF_PN0_" if index % 2 else "") for index, flop in enumerate(flops)]
    short = re.search(r"\.(u_\w+_gate)\.u_cell$", region)
    key = f"{short.group(1) if short else region}\t{enable}"

    # keep one group on the shared leaf
    if (region, enable) == kept:
        for flop, name in zip(flops, names):
            internal, switching, leakage = power[flop]
            add(name, cells[flop], [("CLK", "clk_shared"), ("D", f"d_{name}"), ("Q", f"q_{name}")],
                internal, switching, leakage)
        shared = (6e-6 + 3e-6 + 2e-10) * len(flops) / (len(flops) + 1)
        expected.append(f"{key}\t{sum(power[flop][0] for flop in flops)}\t{shared}\t0\t0")
        continue

    # put each cluster behind a gate, its driver and a leaf
    size = -(-len(flops) // group["gates"])
    after_flops = after_leaves = after_gates = 0.0
    for cluster in range(group["gates"]):
        base = f"u_test.g{number}_{cluster}"
        gate_w, drive_w, leaf_w = 3.5e-6 + 1e-8 * number, 15e-6 * loads, 7e-6 * loads + 1e-9 * cluster
        add(f"{base}.u_cell", "sg13g2_slgcp_1",
            [("CLK", "clk_root"), ("GATE", f"{base}.enable"), ("SCE", "scan"), ("GCLK", f"{base}.gated")],
            gate_w * 0.8, gate_w * 0.2, 0.0)
        add(f"{base}.u_drive", "sg13g2_buf_8", [("A", f"{base}.gated"), ("X", f"{base}.gclk")], drive_w, 0.0, 0.0)
        add(f"clkleaf_test_{number}_{cluster}", "sg13g2_buf_4", [("A", f"{base}.gclk"), ("X", f"{base}.leaf")],
            leaf_w * 0.6, leaf_w * 0.4, 0.0)
        after_gates += gate_w + drive_w
        after_leaves += leaf_w
        for flop, name in list(zip(flops, names))[cluster * size:(cluster + 1) * size]:
            internal, switching, leakage = power[flop]
            add(name, cells[flop], [("CLK", f"{base}.leaf"), ("D", f"d_{name}"), ("Q", f"q_{name}")],
                internal * loads, switching, leakage)
            after_flops += internal * loads
    expected.append(f"{key}\t{after_flops}\t{after_leaves}\t{after_gates}\t{group['gates']}")
used = sorted(set(line.split("\t")[2] for line in instances))
with open(f"{out}/netlist.tsv", "w") as handle:
    handle.write("".join(masters[master] for master in used))
    handle.write("\n".join(instances) + f"\nEND\t{len(instances)}\n")
with open(f"{out}/instances.tsv", "w") as handle:
    handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "\n".join(rows) + "\n")
with open(f"{out}/expected.tsv", "w") as handle:
    handle.write("\n".join(expected) + "\n")
print(f"group_list_bad_inputs: {len(instances)} instances in {out}, {len(groups)} gated groups, "
      f"{kept[1]} of {kept[0]} kept ungated")
EOF
  if (($? != 0)); then
    echo "group_list_bad_inputs: could not build the gated design in $scratch/after"
    failures=$((failures + 1))
  fi
else
  echo "group_list_bad_inputs: no members list from the good run"
  failures=$((failures + 1))
fi
# drop one gated flop from a copy
grep -v -F 'u_core.u_async_fifo.storage[3][5]' "$scratch/after/netlist.tsv" | awk -F'\t' -v OFS='\t' \
  '$1 == "END" { $2 = $2 - 1 } { print }' > "$scratch/after_short/netlist.tsv"
cp "$scratch/after/instances.tsv" "$scratch/after_short/instances.tsv"

expect gated_design PASS "" $list --measure $good --after "$scratch/after" \
  --after-netlist "$scratch/after/netlist.tsv" --out "$scratch/gated_design.rst"
expect gated_design_short FAIL "are named u_core.u_async_fifo.storage[3][5]" $list --measure $good \
  --after "$scratch/after_short" --after-netlist "$scratch/after_short/netlist.tsv" --out "$scratch/short.rst"

# compare the measured figures with the ones built in
python3 - "$scratch/same_run.rst" "$scratch/gated_design.rst" "$scratch/after/expected.tsv" <<'EOF'
import sys

same_path, gated_path, expected_path = sys.argv[1:]


def rows(path):
    try:
        lines = open(path).read().split("\n")
    except OSError:
        return []
    found = []
    for line in lines:
        if line.startswith("   * - "):
            found.append([line[7:]])
        elif line.startswith("     - ") and found:
            found[-1].append(line[7:])
    return [row for row in found[1:] if row[0] != "total"]


failures = 0
same = rows(same_path)
worst = max((abs(float(row[10])) for row in same), default=None)
print(f"group_list_bad_inputs: same run, {len(same)} gated groups, largest measured saving {worst} uW")
if not same or worst > 0.1:
    print("group_list_bad_inputs: same run NOT as expected, the saving should be zero")
    failures += 1
expected = {}
for line in open(expected_path).read().split("\n"):
    if line:
        region, net, flops, leaves, gates, count = line.split("\t")
        expected[(f"``{region}``", f"``{net}``")] = (float(flops) * 1e6, float(leaves) * 1e6, float(gates) * 1e6,
                                                   int(count))
gated = rows(gated_path)
checked = 0
for row in gated:
    want = expected.get((row[0], row[1]))
    if want is None:
        print(f"group_list_bad_inputs: no expectation for {row[0]} {row[1]}")
        failures += 1
        continue
    got = (float(row[6]), float(row[7]), float(row[8]), int(row[4]))
    saving = float(row[5]) - got[0] - got[1] - got[2]
    if any(abs(a - b) > 0.051 for a, b in zip(got[:3], want[:3])) or got[3] != want[3] \
            or abs(saving - float(row[10])) > 0.16:
        print(f"group_list_bad_inputs: {row[0]} {row[1]} gives {got} and {row[10]}, expected {want} and {saving:.1f}")
        failures += 1
    checked += 1
print(f"group_list_bad_inputs: gated design, {checked} of {len(expected)} groups checked against the built powers")
if checked != len(expected) or not checked:
    failures += 1
if failures:
    print("group_list_bad_inputs: measured figures NOT as expected")
    sys.exit(1)
print("group_list_bad_inputs: measured figures as expected")
EOF
if (($? != 0)); then
  failures=$((failures + 1))
fi

if ((failures > 0)); then
  echo "group_list_bad_inputs: $failures runs not as expected"
  exit 1
fi
echo "group_list_bad_inputs: every run as expected"
