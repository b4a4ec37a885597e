#!/usr/bin/env bash
# Netlist simulations on good and bad inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/chinook/base/6_final.v}
table=${2:-build/flow/results/ihp-sg13g2/chinook/base/3_6_scan_chains.tsv}
scratch=${3:-build/netlist_sim/checks}
bad=$scratch/bad
logs=$scratch/runs
mkdir -p "$bad" "$logs"
failures=0

if [[ ! -s $netlist || ! -s $table ]]; then
  echo "netlist_bad_inputs: no netlist at $netlist or no chain table at $table"
  exit 1
fi

# find an instance's first line in the netlist
# The table escapes brackets for Tcl, the netlist starts the name with a
# backslash and ends it with a space.
instance_line() {
  local name
  name=$(awk -F'\t' -v chain="$1" -v position="$2" \
    '$1 == chain && $2 == position && $3 == "flop" { print $4 }' "$table" | sed 's/\\//g')
  grep -n -F -e " \\$name " "$netlist" | head -1 | cut -d: -f1
}

# break the link into chain 3, position 400
line=$(instance_line 3 400)
if [[ -z $line ]]; then
  echo "netlist_bad_inputs: chain 3 position 400 not found in $netlist"
  exit 1
fi
sed "$line,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/" "$netlist" > "$bad/broken_link.v"
echo "netlist_bad_inputs: broken_link.v has SCD tied low on line $line"

# tie the clock gates' test enable low, as in the hazard of review row DR-6
sed "s/\.SCE(\\\\u_core\.u_clock_reset\.shift_enable )/.SCE(1'b0)/" "$netlist" > "$bad/gate_sce_low.v"
echo "netlist_bad_inputs: gate_sce_low.v has $(grep -c "SCE(1'b0)" "$bad/gate_sce_low.v") gates with SCE low"

# leave phase_strobe[3] floating
sed 's/u_pad_phase_strobe_3 (\.c2p([^)]*)/u_pad_phase_strobe_3 (.c2p()/' "$netlist" > "$bad/floating_output.v"
echo "netlist_bad_inputs: floating_output.v has $(grep -c 'u_pad_phase_strobe_3 (.c2p()' "$bad/floating_output.v")" \
  "pad without its c2p net"

# drop chain 5's flop at position 300 and close up the positions behind it
awk -F'\t' -v OFS='\t' '$1 == 5 && $2 == 300 && $3 == "flop" { next }
  $1 == 5 && $2 ~ /^[0-9]+$/ && $2 > 300 { $2 = $2 - 1 } { print }' "$table" > "$bad/short_chain.tsv"
echo "netlist_bad_inputs: short_chain.tsv has $(($(wc -l < "$table") - $(wc -l < "$bad/short_chain.tsv"))) row less"

# add a row that no reader should accept
{ cat "$table"; printf '7\t905\tflop\n'; } > "$bad/unparsed_row.tsv"

# offer a PATH without Icarus
mkdir -p "$bad/no_icarus"
no_icarus=$(cd "$bad/no_icarus" && pwd)
ln -sf "$(python3 -c 'import sys; print(sys.executable)')" "$no_icarus/python3"

# run one check and compare its verdict with the one expected
expect() {
  local name=$1 verdict=$2
  shift 2
  echo "netlist_bad_inputs: $name, expecting $verdict"
  echo "  \$ $*"
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep '^CHECK ' "$logs/$name.log" | tail -1)
  grep -E 'FAIL|cannot run|shift as the table|chain [0-9]+ link|first wrong' "$logs/$name.log" \
    | grep -v '^CHECK ' | head -6 | sed 's/^/  | /'
  echo "  $line (exit $code, $((SECONDS - start)) s)"
  if [[ $verdict == PASS && $code -eq 0 && $line == *" PASS "* ]] ||
     [[ $verdict == FAIL && $code -ne 0 && $line == *" FAIL "* ]]; then
    echo "netlist_bad_inputs: $name as expected"
  else
    echo "netlist_bad_inputs: $name NOT as expected"
    failures=$((failures + 1))
  fi
}

shift_check="python3 tests/netlist/scan_shift.py"
state_check="python3 tests/netlist/four_state.py"

# four-state run
expect four_state_good PASS $state_check --netlist "$netlist" --work "$logs/four_state_good"
expect four_state_floating FAIL $state_check --netlist "$bad/floating_output.v" \
  --work "$logs/four_state_floating"
expect four_state_no_netlist FAIL $state_check --netlist "$bad/absent.v" --work "$logs/four_state_absent"
expect four_state_no_icarus FAIL env PATH="$no_icarus" python3 tests/netlist/four_state.py \
  --netlist "$netlist" --work "$logs/four_state_no_icarus"

# scan shift
expect shift_no_table FAIL $shift_check --netlist "$netlist" --chains "$bad/absent.tsv" \
  --work "$logs/shift_absent"
expect shift_unparsed_row FAIL $shift_check --netlist "$netlist" --chains "$bad/unparsed_row.tsv" \
  --work "$logs/shift_unparsed"
expect shift_time_out FAIL $shift_check --netlist "$netlist" --chains "$table" --timeout 5 \
  --work "$logs/shift_time_out"
expect shift_good PASS $shift_check --netlist "$netlist" --chains "$table" --work "$logs/shift_good"
expect shift_broken_link FAIL $shift_check --netlist "$bad/broken_link.v" --chains "$table" \
  --work "$logs/shift_broken_link"
expect shift_short_chain FAIL $shift_check --netlist "$netlist" --chains "$bad/short_chain.tsv" \
  --work "$logs/shift_short_chain"
expect shift_gate_sce_low FAIL $shift_check --netlist "$bad/gate_sce_low.v" --chains "$table" \
  --work "$logs/shift_gate_sce_low"

if ((failures > 0)); then
  echo "netlist_bad_inputs: $failures runs not as expected"
  exit 1
fi
echo "netlist_bad_inputs: every run as expected"
