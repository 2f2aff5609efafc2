#!/usr/bin/env bash
# Every CI step runs even after a failure; the run fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# SPECIFICATION AND TESTBENCH
step lock          signoff lock
step model_tests   python3 -m pytest -q tests
for level in level_slice dispatch_reorder crop_engine; do
  step "signoff_function_$level" \
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "build/signoff_ci_$level"
done

# The metal revisions' function: A1 and B1 share the patched RTL and bench, so
# A1's configuration runs them once.
step eco1_source   make eco1-source
step signoff_function_crop_engine_eco1 \
  signoff run signoff/crop_engine_eco1.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff_ci_crop_engine_eco1
step saturation_rtl make check-saturation-rtl

# FLOW AT FULL SIZE
step synthesis     make synth
step layout        make -j2 layout
step layout_top    make layout-crop_engine
step change_order  make layout-crop_engine_revb
step flow_results  python3 scripts/check_flow_results.py
step equivalence   make equiv-final
step equivalence_revb make equiv-final-crop_engine_revb
step metal_revisions make -j2 layout-crop_engine_eco1 layout-crop_engine_revb_eco1
step equivalence_eco1 make equiv-final-crop_engine_eco1 equiv-final-crop_engine_revb_eco1
step saturation_netlists make check-saturation-eco1 check-saturation-revb_eco1 check-saturation-base-fails
step flat_timing   make flat-timing
step four_state    make four-state
step scan_shift    make scan-shift
step targets       make check-utilization check-vt-share check-floorplans check-port-budgets
step spare_check   make check-spares-fault
step handoff       make handoff
for level in level_slice dispatch_reorder crop_engine; do
  step "floorplan_$level" make "check-floorplan-$level"
  step "early_$level"     make "early-$level"
done

echo
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
