#!/usr/bin/env bash
# Memory BIST on good and spoiled netlists
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/chinook/eco/6_final.v}
scratch=${2:-build/mbist_spoil}
mkdir -p "$scratch"
failures=0

if [[ ! -s $netlist ]]; then
  echo "spoil_mbist: no netlist at $netlist"
  exit 1
fi

# write the spoiled copies
python3 tests/checks/spoil_mbist.py --netlist "$netlist" --out "$scratch/dout_stuck.v" \
  --collar u_map_ram2 --fault dout --bit 17 --value 0 || exit 1
python3 tests/checks/spoil_mbist.py --netlist "$netlist" --out "$scratch/wen_cut.v" \
  --collar u_align_ram1 --fault wen || exit 1

# run the check and compare its verdict and failing collars
expect() {
  local name=$1 input=$2 verdict=$3 collars=$4 log=$scratch/$1.log found
  echo "spoil_mbist: $name, expecting $verdict"
  TMPDIR=/tmp python3 tests/netlist/mbist.py --netlist "$input" --work "$scratch/$name" > "$log" 2>&1
  local code=$?
  local line
  line=$(grep '^CHECK mbist_netlist ' "$log" | tail -1)
  found=$(grep -o '^mbist_netlist: u_[a-z_0-9]* .* FAIL$' "$log" | awk '{print $2}' | tr '\n' ' ' | sed 's/ $//')
  echo "spoil_mbist: $name: ${line:-no CHECK line}, exit $code, failing collars '${found}'"
  if [[ $line != "CHECK mbist_netlist $verdict "* || $found != "$collars" ]]; then
    echo "spoil_mbist: $name: expected $verdict with failing collars '$collars', see $log"
    failures=$((failures + 1))
  elif [[ $verdict == PASS && $code -ne 0 || $verdict == FAIL && $code -eq 0 ]]; then
    echo "spoil_mbist: $name: exit $code does not match $verdict"
    failures=$((failures + 1))
  fi
}

expect good "$netlist" PASS ""
expect dout_stuck "$scratch/dout_stuck.v" FAIL "u_map_ram2"
expect wen_cut "$scratch/wen_cut.v" FAIL "u_align_ram1"

echo "spoil_mbist: $failures of 3 verdicts wrong"
test $failures -eq 0
