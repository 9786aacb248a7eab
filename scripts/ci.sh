#!/usr/bin/env bash
# Continuous-integration steps. Every step runs; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# sign-off exits 1 on SIGNOFF FAIL and 2 on a configuration it can't read
signoff_step() {
  local out=$1
  shift
  signoff run signoff/willamette_etx.toml --out "$out" "$@"
}

step signoff_function signoff_step build/ci/signoff_function --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"
step model_tests make model-tests
step unit_benches make unit-tests
step stop_bit_bench make check-bench-rtl BENCH_RUN="+test=p_slices +case=stop_bit" CHECKS_DIR=build/ci/stop_bit_bench
step throughput_8x8 make check-throughput-8x8 CHECKS_DIR=build/ci/throughput_8x8
step function_check_cases make checks-test CHECK_CASES="$(ls tests/cases/checks/stop_bit_*.case tests/cases/checks/throughput_*.case | tr '\n' ' ')"
step revision_patch make eco-src
step revision_bench make check-bench-rtl BENCH_RUN="+test=error_clear" CHECK_DESIGN=build/eco/src/design.json \
  CHECK_TB=build/eco/src/tb CHECKS_DIR=build/ci/revision_bench
step revision_unit_benches make eco-unit-tests
step bench_check_cases make checks-test CHECK_CASES="$(ls tests/cases/checks/gate_*.case tests/cases/checks/power_window_*.case tests/cases/checks/revision_*.case tests/cases/checks/error_clear_*.case | tr '\n' ' ')"
step grade_patch make g900-src
step grade_unit_benches make g900-unit-tests
step grade_revision_bench make check-bench-rtl BENCH_RUN="+test=registers +then=error_clear" CHECK_DESIGN=build/g900/src/design.json \
  CHECK_TB=build/g900/src/tb CHECKS_DIR=build/ci/grade_revision_bench
step grade_coder_check_cases make checks-test CHECK_CASES="$(ls tests/cases/checks/coder_*.case | tr '\n' ' ')"
step grade_signoff_function signoff run signoff/willamette_etx_900.toml --out build/ci/signoff_900_function \
  --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"
step flow_to_placement make flow-ci
step scan_enable_placed make check-scan-enable CLOCK_DEF=build/pnr/6_place.def CLOCK_SPEF=
step scan_enable_check_cases env CLOCK_DEF=build/pnr/6_place.def CLOCK_SPEF= make checks-test \
  CHECK_CASES="tests/cases/checks/scan_enable_held.case tests/cases/checks/scan_enable_late.case"
step equivalence make equivalence
step signoff_early signoff_step build/ci/signoff_early --early build/pnr/6_place.def
step grade_placement make g900-place g900-check-floorplan
step grade_signoff_early signoff run signoff/willamette_etx_900.toml --out build/ci/signoff_900_early --early build/g900/pnr/6_place.def
step lane3_patch make lane3-src
step lane3_unit_benches make lane3-unit-tests
step lane3_error_bench make check-bench-rtl BENCH_RUN="+test=errors" CHECK_DESIGN=build/lane3/src/design.json \
  CHECK_TB=build/lane3/src/tb CHECKS_DIR=build/ci/lane3_error_bench
step lane3_revision_bench make check-bench-rtl BENCH_RUN="+test=registers +then=error_clear" CHECK_DESIGN=build/lane3/src/design.json \
  CHECK_TB=build/lane3/src/tb CHECKS_DIR=build/ci/lane3_revision_bench
step lane3_stop_bit_bench make check-bench-rtl BENCH_RUN="+test=p_slices +case=stop_bit" CHECK_DESIGN=build/lane3/src/design.json \
  CHECK_TB=build/lane3/src/tb CHECKS_DIR=build/ci/lane3_stop_bit_bench
step lane3_throughput_8x8 make check-throughput-8x8 CHECK_DESIGN=build/lane3/src/design.json CHECK_TB=build/lane3/src/tb \
  CHECK_CASES_DIR=tests/cases_3lane CHECKS_DIR=build/ci/lane3_throughput_8x8
step lane3_placement make lane3-place lane3-check-floorplan lane3-check-floorplan-test
step lane3_signoff_early signoff run signoff/willamette_etx_3lane.toml --out build/ci/signoff_3lane_early --early build/lane3/pnr/6_place.def

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
