#!/usr/bin/env bash
# Layout checks on good and bad inputs
#
# Usage: tests/checks/run_bad_inputs.sh
# Run it from the repository root after tests/checks/make_bad_inputs.py.
# Every check runs once on the gcd layout, where it must pass, and once or
# more on a bad input, where it must fail with its CHECK line. Each run's
# output goes to build/checks/runs/NAME.log.
set -uo pipefail

bad=build/checks/bad
good=build/checks/gcd/work/results/ihp-sg13g2/gcd/base
project=build/checks/gcdproj
logs=build/checks/runs
mkdir -p "$logs"
odb_check="openroad -python -no_init -no_splash -exit"
power_check="python3 flow/checks/idle_power.py --signoff $project/build/signoff/gcd --root $project
  --design $project/design.json --db $project/results/6_final.odb --netlist $project/results/6_final.v
  --sdc $project/flow/gcd.sdc --work build/checks/idle_gcd"
failures=0

# run one check and compare its verdict with the one expected
expect() {
  local name=$1 verdict=$2
  shift 2
  echo "run_bad_inputs: $name, expecting $verdict"
  echo "  \$ $*"
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep '^CHECK ' "$logs/$name.log" | tail -1)
  sed 's/^/  | /' "$logs/$name.log" | grep -v '^  | CHECK ' | tail -4
  echo "  $line (exit $code)"
  if [[ $verdict == PASS && $code -eq 0 && $line == *" PASS "* ]] ||
     [[ $verdict == FAIL && $code -ne 0 && $line == *" FAIL "* ]]; then
    echo "run_bad_inputs: $name as expected"
  else
    echo "run_bad_inputs: $name NOT as expected"
    failures=$((failures + 1))
  fi
}

# decap gaps
expect decap_good PASS $odb_check flow/checks/decap_gaps.py $good/6_final.odb
expect decap_removed FAIL $odb_check flow/checks/decap_gaps.py $bad/no_decap.odb
expect decap_missing_db FAIL $odb_check flow/checks/decap_gaps.py $bad/absent.odb

# spare distance
expect spares_good PASS $odb_check flow/checks/spare_distance.py $good/6_final.odb
expect spares_one_group FAIL $odb_check flow/checks/spare_distance.py $bad/one_group.odb
expect spares_no_flop FAIL $odb_check flow/checks/spare_distance.py $bad/no_flop.odb

# TopMetal2 spacing
expect tm2_good PASS "$PYTHON_EXE" flow/checks/tm2_spacing.py $good/6_final.gds
expect tm2_bad FAIL "$PYTHON_EXE" flow/checks/tm2_spacing.py $bad/tm2_bad.gds

# utilization
expect utilization_good PASS $odb_check flow/checks/utilization.py $good/6_final.odb 1 5
expect utilization_low FAIL $odb_check flow/checks/utilization.py $good/6_final.odb 47 57

# idle against print power
expect power_stopped PASS $power_check --plusargs "+test=workload +idle=stopped"
expect power_busy FAIL $power_check --plusargs "+test=workload +idle=busy"
expect power_no_signoff FAIL $power_check --signoff $bad/absent

if ((failures > 0)); then
  echo "run_bad_inputs: $failures runs not as expected"
  exit 1
fi
echo "run_bad_inputs: every run as expected"
