#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Run one named step and count its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: start $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Run signoff and require an exit status of 0 and a verdict line
signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" || return 1
  return $status
}

# Build the kit copy once, then start the lane flow and the top synthesis in the background
step kit make kit
( step flow_lane make place-lane check-flow check-floorplan scan-shift-lane NUM_CORES=8
  step early_lane signoff_step "$log_dir/early_lane.out" signoff/hxe_lane.toml --early build/flow/results/ihp-sg13g2/hxe_lane/base/3_place.odb -j 2
  echo "$passed $failed $failures" >"$log_dir/flow.tally" ) &
flow_job=$!

( step synth_top make synth-top-netlist NUM_CORES=2
  step early_top signoff_step "$log_dir/early_top.out" signoff/hxe_top.toml --early build/flow/results/ihp-sg13g2/hxe_top/base/1_2_yosys.v -j 2
  echo "$passed $failed $failures" >"$log_dir/top.tally" ) &
top_job=$!

# Model, lock and function checks in the foreground
step model_tests python3 -m pytest -q model/test_model.py
step lock signoff lock
step function_lane signoff_step "$log_dir/function_lane.out" signoff/hxe_lane.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_lane
step function_top signoff_step "$log_dir/function_top.out" signoff/hxe_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_top

# Gather the background tallies
wait "$flow_job" "$top_job"
for tally in "$log_dir/flow.tally" "$log_dir/top.tally"; do
  if [ -f "$tally" ]; then
    read -r more_passed more_failed more_failures <"$tally"
    passed=$((passed + more_passed))
    failed=$((failed + more_failed))
    failures="$failures ${more_failures:-}"
  else
    failed=$((failed + 1))
    failures="$failures $(basename "$tally" .tally)"
  fi
done

# Count the withdrawn macro once both levels are built, then try every check on its bad inputs
step withdrawn_macro make check-withdrawn
step project_checks make test-checks

[ "$failed" -eq 0 ] || echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
