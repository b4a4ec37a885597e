#!/usr/bin/env bash
# SRAM read register bench on good and spoiled wrappers
set -uo pipefail

cd "$(dirname "$0")/../.."
scratch=${1:-build/sram_read_spoil}
lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
core=$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
cells="$lib/sg13g2_stdcell/verilog/sg13g2_udp.v $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mkdir -p "$scratch"
failures=0

for input in "$core" $cells tests/unit/sram_read_tb.sv; do
  if [[ ! -s $input ]]; then
    echo "spoil_sram_read: no input at $input"
    exit 1
  fi
done
for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "spoil_sram_read: $tool not found"
    exit 1
  fi
done

# write the spoiled copies
python3 tests/checks/spoil_sram_read.py --out "$scratch/drive_inverted/rtl" --fault drive --group 3 || exit 1
python3 tests/checks/spoil_sram_read.py --out "$scratch/enable_high/rtl" --fault enable --group 1 || exit 1

# build and run the bench on one copy, and compare its verdict and reason
expect() {
  local name=$1 rtl=$2 verdict=$3 reason=$4 option=${5:-} log=$scratch/$1.log
  echo "spoil_sram_read: $name${option:+ with $option}, expecting $verdict${reason:+ ($reason)}"
  rm -f "$log" "$scratch/$name.vvp"
  iverilog -g2012 -DFUNCTIONAL -o "$scratch/$name.vvp" -s sram_read_tb \
    "$rtl/group_gate.sv" "$rtl/sram_512x64.sv" tests/unit/sram_read_tb.sv "$core" $cells \
    > "$scratch/$name.build.log" 2>&1 &&
  timeout 300 vvp -n "$scratch/$name.vvp" $option > "$log" 2>&1
  local code=$?
  local line
  line=$(grep '^BENCH ' "$log" 2> /dev/null | tail -1)
  grep 'ERROR\|wrong values' "$log" 2> /dev/null | head -3 | sed 's/^/  | /'
  echo "  ${line:-no BENCH line} (exit $code)"
  if [[ $verdict == PASS && $line == "BENCH PASS" ]] ||
     { [[ $verdict == FAIL && $line == "BENCH FAIL"* ]] && grep -q "ERROR.*$reason" "$log"; }; then
    echo "spoil_sram_read: $name as expected"
  else
    echo "spoil_sram_read: $name NOT as expected, see $log"
    failures=$((failures + 1))
  fi
}

expect good rtl PASS ""
expect drive_inverted "$scratch/drive_inverted/rtl" FAIL "dout xxxx"
expect enable_high "$scratch/enable_high/rtl" FAIL "without a read"

# hold the macro output between reads, which shows the mutant's half-cycle shift
expect good_held rtl PASS "" +held_output
expect drive_inverted_held "$scratch/drive_inverted/rtl" FAIL "after the clock edge" +held_output

echo "spoil_sram_read: $failures of 5 verdicts wrong"
test $failures -eq 0
