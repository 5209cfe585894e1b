#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_run.sh: every continuous-integration step, with a closing count
# -----------------------------------------------------------------------------
# Each step runs even when an earlier one failed, so that one run shows every
# fault. A step that cannot run fails.

set -uo pipefail

# Layouts repeat exactly only at a fixed thread count, and the reported and
# signed-off layouts are built at eight, so the flow here builds the same ones
THREADS="${THREADS:-8}"

# The flow runs at full size through every stage that a level has a script
# for: detailed routing, fill and GDS, and the slice's repair stage. The
# whole sign-off takes hours and runs outside continuous integration.
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step passed: $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step FAILED: $name"
  fi
}

# Steps that run beside the flow, each with its own log, collected at the end
background_names=()
background_pids=()
background_logs=()

background_step() {
  local name="$1"
  local log="$2"
  shift 2
  echo "=== ci step started: $name (log $log)"
  "$@" > "$log" 2>&1 &
  background_names+=("$name")
  background_pids+=("$!")
  background_logs+=("$log")
}

collect_background_steps() {
  local index
  for index in "${!background_pids[@]}"; do
    step "${background_names[$index]}" wait_for "${background_pids[$index]}" "${background_logs[$index]}"
  done
}

wait_for() {
  local status=0
  wait "$1" || status=$?
  tail -5 "$2"
  return "$status"
}

# Sources against the lock, the design description and the testbench, with
# mutants and coverage, beside the flow. Each takes four cores. Sign-off
# reads the macros' views without power from the build folder.
mkdir -p build/ci_logs
step "macro views without power" make macro-views
for level in plog_slice plog; do
  background_step "signoff lock, design, bench, mutants, coverage: $level" "build/ci_logs/signoff_$level.log" \
    signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,mutants,coverage --out "build/signoff_${level}_check"
done

# Flow at full size, slice first, as far as each level has stage scripts
for level in plog_slice plog; do
  stages=$(make -s --no-print-directory print-stages LEVEL="$level")
  step "synthesis: $level" make "THREADS=$THREADS" "$level-synth"
  for stage in $stages; do
    step "$stage: $level" make "THREADS=$THREADS" "$level-$stage"
    # The floorplan is judged by the floorplan check, the later stages by the
    # gate, which also counts the routed stages' unrouted signal nets
    case "$stage" in
      floorplan) ;;
      place|cts)
        step "$stage gate: $level" \
          python3 scripts/flow_gate.py --level "$level" --stage "$stage" --reports "build/$level/reports" ;;
      *)
        step "$stage gate: $level" \
          python3 scripts/flow_gate.py --level "$level" --stage "$stage" --reports "build/$level/reports" \
            --def "build/$level/$stage.def" ;;
    esac
  done
  if [ "$level" = plog_slice ]; then
    step "views: plog_slice" make "THREADS=$THREADS" plog_slice-views
    step "floorplan check: plog_slice" \
      python3 scripts/check_floorplan.py --level plog_slice --def build/plog_slice/place.def
  else
    step "floorplan check: plog" \
      python3 scripts/check_floorplan.py --level plog --def build/plog/place.def \
        --lef build/plog_slice/views/plog_slice.lef
  fi
  step "equivalence: $level" make "THREADS=$THREADS" "equiv-$level"
  step "early sign-off: $level" make "early-$level"
done

# Own checks of the last stage's layouts and netlists, flat clock insertion
# and skew, scan shift and unknowns after reset
step "own checks: SLVT, utilization, chains, test logic levels, clock, scan shift, reset" make "check-own"

# Own checks seen to fail on a bad input
step "flat timing across the slice boundaries" make "flat-timing"
step "own checks on bad inputs" make "check-bad"
step "flow gate on a bad report" bash -c '! python3 scripts/flow_gate.py --level plog_slice --stage place --reports tests/cases/flow_gate_bad --pending /dev/null > /dev/null'
step "flow gate on an unrouted net" bash -c 'python3 scripts/flow_gate.py --level plog_slice --stage route \
  --reports tests/cases/flow_gate_unrouted --def tests/cases/flow_gate_unrouted/route.def --pending /dev/null \
  > build/flow_gate_unrouted.log; [ $? -ne 0 ] && grep -q "^FAIL .*unrouted_nets" build/flow_gate_unrouted.log'

collect_background_steps

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
