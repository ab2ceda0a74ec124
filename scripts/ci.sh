#!/usr/bin/env bash
# Almond-WCD checks on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one named step, keep its log, count its verdict
step() {
  local name=$1
  shift
  echo "ci: $name: running"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Check a signoff run's verdict, not only its exit code
signoff_step() {
  local log=$1
  shift
  signoff "$@" >"$log.tmp" 2>&1
  local status=$?
  cat "$log.tmp"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log.tmp" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

slice_placed=build/slice/results/asap7/wcd_slice/base/3_place.odb
# The top's synthesis against the placed slice's views gets a work folder of its
# own, so that it never replaces the top that the flow builds on the routed slice
ci_top=$PWD/$out/top
top_synth=$out/top/results/asap7/almond_wcd/base/1_2_yosys.v

# Locked limits
step lock signoff lock

# Function: sources, bench and mutants of both levels
step wcd_slice_function signoff_step "$out/wcd_slice_function" run signoff/wcd_slice.toml -j 8 \
  --only "$(cat signoff/ci_checks)" --out "$out/wcd_slice_function"
step almond_wcd_function signoff_step "$out/almond_wcd_function" run signoff/almond_wcd.toml -j 8 \
  --only "$(cat signoff/ci_checks)" --out "$out/almond_wcd_function"

# Proofs of rules inside the design, and each property failing on its mutant
step formal make formal FORMAL_BUILD=$out/formal
step formal_mutants make formal-mutants FORMAL_BUILD=$out/formal

# Two copies of the block joined by a link, at both ARM_STAGES settings
step pair_bench make sim-pair TB_BUILD=$out/tb TB_JOBS=4

# Slice flow through global placement
step wcd_slice_place make slice-place
step wcd_slice_floorplan env FLOORPLAN_LEVEL=slice FLOORPLAN_ODB=$slice_placed \
  FLOORPLAN_CONFIG=flow/wcd_slice/config.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Floorplan check on a planted fault: it must fail
planted_fault_caught() {
  FLOORPLAN_ODB=$slice_placed FLOORPLAN_BAD_ODB=$out/bad_floorplan.odb \
    openroad -exit -no_init -threads 1 scripts/plant_floorplan_fault.tcl || return 1
  if FLOORPLAN_LEVEL=slice FLOORPLAN_ODB=$out/bad_floorplan.odb FLOORPLAN_CONFIG=flow/wcd_slice/config.mk \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl; then
    echo "check_floorplan passed a turned bank"
    return 1
  fi
  return 0
}
step floorplan_check_fault planted_fault_caught

# Constraints before routing
step wcd_slice_early signoff_step "$out/wcd_slice_early" run signoff/wcd_slice.toml -j 8 \
  --early "$slice_placed" --out "$out/wcd_slice_early"
step wcd_slice_abstract make slice-abstract SLICE_ABSTRACT_SOURCE=3_place
step almond_wcd_synth make top-synth TOP_WORK=$ci_top SLICE_VIEWS=$PWD/build/slice/results/asap7/wcd_slice/base
step almond_wcd_early signoff_step "$out/almond_wcd_early" run signoff/almond_wcd.toml -j 8 \
  --early "$top_synth" --out "$out/almond_wcd_early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
