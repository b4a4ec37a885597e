#!/usr/bin/env bash
# Layout checks on the chip and on spoiled copies
set -uo pipefail

results=${1:-${CHECK_RESULTS:-build/flow/results/ihp-sg13g2/chinook/eco}}
signoff=${2:-${CHECK_SIGNOFF:-build/signoff/chinook}}
bad=build/checks/bad
logs=build/checks/runs
mkdir -p "$logs"
odb_check="openroad -python -no_init -no_splash -exit"
python_exe=${PYTHON_EXE:-python3}
range=$(sed -n 's/^export UTILIZATION_RANGE = //p' flow/config.mk)
failures=0
summary=()

# make the spoiled copies
echo "run_bad_inputs: chip $results, sign-off $signoff"
if ! "$python_exe" tests/checks/make_bad_inputs.py --results "$results" --signoff "$signoff" --out "$bad"; then
  echo "run_bad_inputs: the bad inputs could not be made"
  exit 1
fi

# run one check and compare its verdict with the one expected
# On the chip itself either verdict is accepted (expect ANY), as long as the
# check ran to a figure and its exit code agrees with its CHECK line.
expect() {
  local name=$1 wanted=$2
  shift 2
  echo "run_bad_inputs: $name, expecting $wanted"
  echo "  \$ $*"
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local line verdict figure
  line=$(grep '^CHECK ' "$logs/$name.log" | tail -1)
  verdict=$(awk '{print $3}' <<< "$line")
  figure=$(awk '{print $4}' <<< "$line")
  grep -v '^CHECK ' "$logs/$name.log" | tail -3 | sed 's/^/  | /'
  echo "  ${line:-no CHECK line} (exit $code, $((SECONDS - start)) s)"
  local agreed=0
  if [[ $verdict == PASS && $code -eq 0 ]] || [[ $verdict == FAIL && $code -ne 0 ]]; then
    agreed=1
  fi
  if ((agreed)) && { [[ $wanted == "$verdict" ]] || [[ $wanted == ANY && $figure != n/a ]]; }; then
    echo "run_bad_inputs: $name as expected"
    summary+=("$(printf '%-28s %-5s %-5s %s' "$name" "$wanted" "${verdict:--}" ok)")
  else
    echo "run_bad_inputs: $name NOT as expected"
    summary+=("$(printf '%-28s %-5s %-5s %s' "$name" "$wanted" "${verdict:--}" "NOT AS EXPECTED")")
    failures=$((failures + 1))
  fi
}

# utilization
expect utilization_chip ANY $odb_check flow/checks/utilization.py "$results/6_final.odb" $range
expect utilization_small_core FAIL $odb_check flow/checks/utilization.py $bad/small_core.odb $range
expect utilization_missing_db FAIL $odb_check flow/checks/utilization.py $bad/absent.odb $range

# decap gaps
expect decap_chip ANY $odb_check flow/checks/decap_gaps.py "$results/6_final.odb" 5
expect decap_removed FAIL $odb_check flow/checks/decap_gaps.py $bad/no_decap.odb 5
expect decap_blocked FAIL $odb_check flow/checks/decap_gaps.py $bad/blocked_decap.odb 5
expect decap_missing_db FAIL $odb_check flow/checks/decap_gaps.py $bad/absent.odb 5

# spare distance
expect spares_chip ANY $odb_check flow/checks/spare_distance.py "$results/6_final.odb" 200
expect spares_one_group FAIL $odb_check flow/checks/spare_distance.py $bad/one_group.odb 200
expect spares_no_flop FAIL $odb_check flow/checks/spare_distance.py $bad/no_flop.odb 200

# TopMetal2 spacing
expect tm2_chip ANY "$python_exe" flow/checks/tm2_spacing.py "$results/6_final.gds"
expect tm2_close_lines FAIL "$python_exe" flow/checks/tm2_spacing.py $bad/tm2_close.gds
expect tm2_missing_gds FAIL "$python_exe" flow/checks/tm2_spacing.py $bad/absent.gds

# signal routing layers
expect layers_chip ANY $odb_check flow/checks/signal_layers.py "$results/6_final.odb"
expect layers_topmetal_wire FAIL $odb_check flow/checks/signal_layers.py $bad/topmetal_wire.odb
expect layers_missing_db FAIL $odb_check flow/checks/signal_layers.py $bad/absent.odb

# clock arrival spread
# The chip run takes the slow corner alone, where the limit is set. The loose
# limit shows that the check can pass.
arrivals="python3 flow/checks/clock_arrivals.py --db $results/6_final.odb --corners slow"
expect arrivals_chip ANY $arrivals --parasitics "$signoff/parasitics" --work $logs/arrivals_chip
expect arrivals_loose_limit PASS $arrivals --parasitics "$signoff/parasitics" --limit 100 --work $logs/arrivals_loose
expect arrivals_missing_spef FAIL $arrivals --parasitics $bad/parasitics_empty --work $logs/arrivals_missing
expect arrivals_cut_spef FAIL $arrivals --parasitics $bad/parasitics_cut --work $logs/arrivals_cut

# delay cells on the worst setup paths
# The chip run takes func alone; a cut extraction must stop the count.
holds="python3 flow/checks/hold_on_setup.py --db $results/6_final.odb --views build/flow/views --paths 100"
expect holds_chip ANY $holds --spef "$signoff/parasitics/slow_1p08V_125C.spef" --modes func --work $logs/holds_chip
expect holds_missing_spef FAIL $holds --spef $bad/parasitics_empty/slow_1p08V_125C.spef --modes func --work $logs/holds_missing
expect holds_cut_spef FAIL $holds --spef $bad/parasitics_cut/slow_1p08V_125C.spef --modes func --work $logs/holds_cut
expect holds_unknown_mode FAIL $holds --spef "$signoff/parasitics/slow_1p08V_125C.spef" --modes print --work $logs/holds_mode

# idle against print power
# The bench build is confined to four cores, since the check asks Verilator
# for as many jobs as the machine has.
cores=$(python3 -c 'import os; print(",".join(str(core) for core in sorted(os.sched_getaffinity(0))[:4]))')
power="taskset -c $cores python3 flow/checks/idle_power.py --db $results/6_final.odb --netlist $results/6_final.v
  --spef $results/6_final.spef --work $logs/idle_power"
expect power_chip ANY $power --signoff "$signoff"
expect power_no_signoff FAIL $power --signoff $bad/absent
expect power_broken_table FAIL $power --signoff $bad/signoff_broken

echo "run_bad_inputs: summary"
printf '  %-28s %-5s %-5s %s\n' run wanted got result
printf '  %s\n' "${summary[@]}"
if ((failures > 0)); then
  echo "run_bad_inputs: $failures runs not as expected"
  exit 1
fi
echo "run_bad_inputs: every run as expected"
