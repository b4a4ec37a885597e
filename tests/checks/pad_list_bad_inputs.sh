#!/usr/bin/env bash
# Pad list check on good and bad inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
db=${1:-build/flow/results/ihp-sg13g2/chinook/eco2/6_final.odb}
list=${2:-doc/pads.rst}
scratch=${3:-build/padlist/checks}
bad=$scratch/bad
logs=$scratch/runs
odb_python="openroad -python -no_init -no_splash -exit"
mkdir -p "$bad" "$logs"
failures=0

if [[ ! -s $db || ! -s $list ]]; then
  echo "pad_list_bad_inputs: no database at $db or no pad list at $list"
  exit 1
fi

# swap the rows of pads 57 and 58 (fire_data[1] and fire_data[0]), keeping the places
python3 - "$list" "$bad/swapped_rows.rst" <<'EOF'
import sys

lines = open(sys.argv[1]).read().split("\n")
starts = {line[7:]: index for index, line in enumerate(lines) if line.startswith("   * - ")}
first, second = starts["57"], starts["58"]
# Cells 2 to 5 and 7 to 9 follow the pad; side and bond pad stay with the place.
for offset in (2, 3, 4, 5, 7, 8, 9):
    lines[first + offset], lines[second + offset] = lines[second + offset], lines[first + offset]
open(sys.argv[2], "w").write("\n".join(lines))
EOF
echo "pad_list_bad_inputs: swapped_rows.rst differs from the list on $(diff "$list" "$bad/swapped_rows.rst" | grep -c '^<') lines"

# add a line that is no table row
sed '/^   \* - 40$/i\   pad 40 moved' "$list" > "$bad/unparsed_line.rst"

# swap two west pads in a copy of the database
# Each pad moves with its bond pad, so only the order of the list changes.
$odb_python /dev/stdin "$db" "$bad/swapped_pads.odb" > "$logs/make_swapped_pads.log" 2>&1 <<'EOF'
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for first, second in (("u_pad_rx_data_0", "u_pad_rx_data_1"), ("IO_BOND_u_pad_rx_data_0", "IO_BOND_u_pad_rx_data_1")):
    one = block.findInst(first)
    two = block.findInst(second)
    one_at = one.getLocation()
    two_at = two.getLocation()
    # unfix the pads, since odb refuses to move a firm instance
    for inst in (one, two):
        inst.setPlacementStatus("PLACED")
    one.setLocation(*two_at)
    two.setLocation(*one_at)
    for inst in (one, two):
        inst.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
print("swapped")
sys.stdout.flush()
os._exit(0)
EOF
rm -f "$bad/swapped_pads.odb.ok"
if grep -q '^swapped$' "$logs/make_swapped_pads.log"; then
  echo "pad_list_bad_inputs: swapped_pads.odb has rx_data[0] and rx_data[1] exchanged"
  touch "$bad/swapped_pads.odb.ok"
else
  echo "pad_list_bad_inputs: could not write swapped_pads.odb, see $logs/make_swapped_pads.log"
  failures=$((failures + 1))
fi

# run one check and compare its verdict with the one expected
expect() {
  local name=$1 verdict=$2
  shift 2
  echo "pad_list_bad_inputs: $name, expecting $verdict"
  echo "  \$ $*"
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep '^CHECK ' "$logs/$name.log" | tail -1)
  grep -E 'differs|cannot run' "$logs/$name.log" | head -6 | sed 's/^/  | /'
  echo "  $line (exit $code)"
  if [[ $verdict == PASS && $code -eq 0 && $line == *" PASS "* ]] ||
     [[ $verdict == FAIL && $code -ne 0 && $line == *" FAIL "* ]]; then
    echo "pad_list_bad_inputs: $name as expected"
  else
    echo "pad_list_bad_inputs: $name NOT as expected"
    failures=$((failures + 1))
  fi
}

check="$odb_python flow/scripts/pad_list.py"

expect good PASS $check --db "$db" --check "$list"
expect swapped_rows FAIL $check --db "$db" --check "$bad/swapped_rows.rst"
expect unparsed_line FAIL $check --db "$db" --check "$bad/unparsed_line.rst"
expect no_list FAIL $check --db "$db" --check "$bad/absent.rst"
expect no_database FAIL $check --db "$bad/absent.odb" --check "$list"
expect no_database_given FAIL $check --check "$list"
if [[ -f $bad/swapped_pads.odb.ok ]]; then
  expect swapped_pads FAIL $check --db "$bad/swapped_pads.odb" --check "$list"
fi

if ((failures > 0)); then
  echo "pad_list_bad_inputs: $failures runs not as expected"
  exit 1
fi
echo "pad_list_bad_inputs: every run as expected"
