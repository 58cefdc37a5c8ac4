#!/usr/bin/env bash
# Landing checks: model, sign-off function groups of both levels, of the ECO
# revisions and of the third revision's tile, tile flow to global placement
# with equivalence, early sign-off of both levels and of both grade levels,
# floorplan targets.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
    tail -30 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# The verdict must be OPEN or PARTIAL; every open item stands in signoff/pending.
signoff_step() {
  local out=$1
  shift
  mkdir -p "$(dirname "$out")"
  signoff run "$@" -j "$jobs" --out "$out" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.txt" && [ "$status" -eq 0 ]
}

# model and its generated cases
step model python3 -m pytest -q tests
step cases bash -c 'python3 -m model.make_cases && git diff --exit-code --stat tests/cases'

# The cluster's mutants take longest, so its function groups run beside the rest.
cluster_jobs=${CI_CLUSTER_JOBS:-6}
( jobs=$cluster_jobs
  signoff_step build/signoff/ci_cluster signoff/slv_cluster.toml --only lock,design,bench,mutants,coverage \
    > "$log_dir/cluster_function.log" 2>&1
  echo $? > "$log_dir/cluster_function.status" ) &
cluster_function=$!

# The patched copy serves the ECO revision and the grade's top, so it is made
# before either starts.
make eco-src > "$log_dir/eco_src_first.log" 2>&1

# The ECO revision's function groups run on its patched copy, after its
# model's tests and cases.
( passed=0; failed=0; failures=()
  step eco_src make eco-src
  step eco_model bash -c 'cd build/eco/src && python3 -m pytest -q -p no:cacheprovider tests'
  step eco_cases bash -c 'rm -rf build/eco/cases_check && cp -r build/eco/src build/eco/cases_check &&
    cd build/eco/cases_check && python3 -m model.make_cases && diff -r ../src/tests/cases tests/cases'
  jobs=${CI_ECO_JOBS:-6}
  step eco_function signoff_step build/signoff/ci_cluster_eco signoff/slv_cluster_eco.toml \
    --only lock,design,bench,mutants,coverage
  echo "$passed $failed ${failures[*]}" > "$log_dir/eco.status" ) > "$log_dir/eco.log" 2>&1 &
eco_function=$!

# The second ECO revision's bench runs on its own patched copy, and its two
# configurations, one a grade, are checked for lock and design. Its mutants
# and coverage ran at its release; those of the third revision run below.
( passed=0; failed=0; failures=()
  step eco2_src make eco2-src grade-eco2-src
  step eco2_model bash -c 'cd build/eco2/src && python3 -m pytest -q -p no:cacheprovider tests'
  step eco2_cases bash -c 'rm -rf build/eco2/cases_check && cp -r build/eco2/src build/eco2/cases_check &&
    cd build/eco2/cases_check && python3 -m model.make_cases && diff -r ../src/tests/cases tests/cases'
  step eco2_wrap make eco2-sim ECO_SIM_RUNS=wrap ECO_SIM_SEEDS=1
  jobs=2
  step eco2_grade_config signoff_step build/signoff/ci_cluster_900_eco2 signoff/slv_cluster_900_eco2.toml --only lock,design
  jobs=${CI_ECO2_JOBS:-4}
  step eco2_function signoff_step build/signoff/ci_cluster_eco2 signoff/slv_cluster_eco2.toml --only lock,design,bench
  echo "$passed $failed ${failures[*]}" > "$log_dir/eco2.status" ) > "$log_dir/eco2.log" 2>&1 &
eco2_function=$!

# The third ECO revision changes both levels: its tile's and its top's
# function groups run on their patched copies, and the grade's two
# configurations are checked for lock and design.
( passed=0; failed=0; failures=()
  step eco3_src make eco3-src grade-eco3-src tile-eco3-src grade-tile-eco3-src
  step eco3_model bash -c 'cd build/eco3/src && python3 -m pytest -q -p no:cacheprovider tests'
  step eco3_cases bash -c 'rm -rf build/eco3/cases_check && cp -r build/eco3/src build/eco3/cases_check &&
    cd build/eco3/cases_check && python3 -m model.make_cases && diff -r ../src/tests/cases tests/cases'
  jobs=2
  step eco3_grade_config signoff_step build/signoff/ci_cluster_900_eco3 signoff/slv_cluster_900_eco3.toml --only lock,design
  step eco3_grade_tile_config signoff_step build/signoff/ci_tile_900_eco3 signoff/slv_tile_900_eco3.toml --only lock,design
  jobs=${CI_ECO_JOBS:-6}
  step eco3_tile_function signoff_step build/signoff/ci_tile_eco3 signoff/slv_tile_eco3.toml \
    --only lock,design,bench,mutants,coverage
  step eco3_function signoff_step build/signoff/ci_cluster_eco3 signoff/slv_cluster_eco3.toml \
    --only lock,design,bench,mutants,coverage
  echo "$passed $failed ${failures[*]}" > "$log_dir/eco3.status" ) > "$log_dir/eco3.log" 2>&1 &
eco3_function=$!

# The 900 MHz grade has the RTL and benches of the tile and of the ECO
# revision, whose function groups run here too, so only its configurations
# and early sign-off of both levels run for it, in build folders of its own.
( passed=0; failed=0; failures=(); jobs=2
  step grade_config signoff_step build/signoff/ci_tile_900 signoff/slv_tile_900.toml --only lock,design
  step grade_cluster_config signoff_step build/signoff/ci_cluster_900 signoff/slv_cluster_900.toml --only lock,design
  step grade_tile_early make grade-tile-early
  step grade_cluster_early make grade-cluster-early
  echo "$passed $failed ${failures[*]}" > "$log_dir/grade.status" ) > "$log_dir/grade.log" 2>&1 &
grade_steps=$!

# function groups of sign-off on the tile's RTL
step tile_function signoff_step build/signoff/ci_tile signoff/slv_tile.toml --only lock,design,bench,mutants,coverage

# tile through global placement, placed checks, equivalence with the RTL
step tile_flow make ci-flow
step tile_early make tile-early
step tile_floorplan make tile-floorplan-check
step floorplan_fault make floorplan-fault

# cluster through placement on the tile's views
step cluster_flow make cluster-check
step cluster_sources make sources-check sources-fault
step cluster_early make cluster-early


wait $cluster_function
if [ "$(cat "$log_dir/cluster_function.status" 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "ci: cluster_function passed"
else
  failed=$((failed + 1))
  failures+=(cluster_function)
  echo "ci: cluster_function FAILED"
  tail -30 "$log_dir/cluster_function.log" | sed 's/^/    /'
fi

wait $eco_function
cat "$log_dir/eco.log"
read -r eco_passed eco_failed eco_failures < "$log_dir/eco.status" || { eco_passed=0; eco_failed=1; eco_failures=eco; }
passed=$((passed + eco_passed))
failed=$((failed + eco_failed))
if [ "$eco_failed" -ne 0 ]; then
  failures+=($eco_failures)
fi

wait $eco2_function
cat "$log_dir/eco2.log"
read -r eco2_passed eco2_failed eco2_failures < "$log_dir/eco2.status" || { eco2_passed=0; eco2_failed=1; eco2_failures=eco2; }
passed=$((passed + eco2_passed))
failed=$((failed + eco2_failed))
if [ "$eco2_failed" -ne 0 ]; then
  failures+=($eco2_failures)
fi

wait $eco3_function
cat "$log_dir/eco3.log"
read -r eco3_passed eco3_failed eco3_failures < "$log_dir/eco3.status" || { eco3_passed=0; eco3_failed=1; eco3_failures=eco3; }
passed=$((passed + eco3_passed))
failed=$((failed + eco3_failed))
if [ "$eco3_failed" -ne 0 ]; then
  failures+=($eco3_failures)
fi

wait $grade_steps
cat "$log_dir/grade.log"
read -r grade_passed grade_failed grade_failures < "$log_dir/grade.status" || { grade_passed=0; grade_failed=1; grade_failures=grade; }
passed=$((passed + grade_passed))
failed=$((failed + grade_failed))
if [ "$grade_failed" -ne 0 ]; then
  failures+=($grade_failures)
fi

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
