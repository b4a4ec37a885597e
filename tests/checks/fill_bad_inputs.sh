#!/usr/bin/env bash
# Fill on bad inputs
#
# Usage: tests/checks/fill_bad_inputs.sh [FILLED_FIRST_PASS.gds]
# Run it from the repository root after tests/checks/make_fill_inputs.py.
# Each case must fail with its message. The last case checks the densities
# of a stream that only had the kit's metal fill, by default the first
# pass's 6_final.gds. Each run's output goes to build/fill_dev/bad/NAME.log.
set -uo pipefail

bad=build/fill_dev/bad
kit_fill=${1:-build/flow/results/ihp-sg13g2/chinook/first/6_final.gds}
layer_map=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
fill="klayout -b -r flow/scripts/fill_tiles.py -rd threads=4"
passed=0
failed=0

# run one case, which must exit non-zero with the message given
expect_failure() {
  local name=$1 message=$2
  shift 2
  echo "fill_bad_inputs: $name, expecting a failure with \"$message\""
  echo "  \$ $*"
  "$@" > "$bad/$name.log" 2>&1
  local code=$?
  tail -3 "$bad/$name.log" | sed 's/^/  | /'
  if [[ $code -ne 0 ]] && grep -q -- "$message" "$bad/$name.log"; then
    echo "fill_bad_inputs: $name failed as expected (exit $code)"
    passed=$((passed + 1))
  else
    echo "fill_bad_inputs: $name NOT as expected (exit $code)"
    failed=$((failed + 1))
  fi
}

# build the tiny chip's fill, which the later cases read
rm -f "$bad/chip_filled.gds"
echo "fill_bad_inputs: filling the small chip"
if $fill -rd input="$bad/chip.gds" -rd output="$bad/chip_filled.gds" -rd layer_map="$layer_map" \
    > "$bad/chip_fill.log" 2>&1; then
  echo "fill_bad_inputs: small chip filled"
else
  echo "fill_bad_inputs: the small chip's fill failed, see $bad/chip_fill.log"
  failed=$((failed + 1))
fi

expect_failure missing_gds "not found" \
  flow/scripts/seal_fill.sh fill "$bad/absent.gds"
expect_failure missing_tool "command not found" \
  env PATH=/nonexistent /bin/bash flow/scripts/seal_fill.sh fill "$bad/chip.gds"
expect_failure missing_layer_map "layer map $bad/absent.lyp not found" \
  $fill -rd input="$bad/chip.gds" -rd output="$bad/out.gds" -rd layer_map="$bad/absent.lyp"
expect_failure layer_map_without_filler "lacks Activ.filler" \
  $fill -rd input="$bad/chip.gds" -rd output="$bad/out.gds" -rd layer_map="$bad/no_filler.lyp"
expect_failure no_pad_ring "no pad ring cells match" \
  $fill -rd input="$bad/no_ring.gds" -rd output="$bad/out.gds" -rd layer_map="$layer_map"
expect_failure filled_twice "so it was filled before" \
  $fill -rd input="$bad/chip_filled.gds" -rd output="$bad/out.gds" -rd layer_map="$layer_map"
expect_failure sparse_chip "density limits missed" \
  $fill -rd mode=check -rd input="$bad/chip_filled.gds" -rd layer_map="$layer_map"
expect_failure kit_fill_only "Activ global" \
  $fill -rd mode=check -rd input="$kit_fill" -rd layer_map="$layer_map"

echo "fill_bad_inputs: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
