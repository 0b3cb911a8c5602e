#!/usr/bin/env bash
# Continuous integration checks of tonatiuh-ibc
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Record one step's verdict from its exit code
record() {
  local name=$1
  local code=$2
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (exit $code), log build/ci/$name.log"
    tail -25 "build/ci/$name.log"
  fi
}

# Start the function checks beside the flow
echo "== function checks: lock, design, bench, mutants, coverage"
signoff run signoff/tonatiuh_ibc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 6 \
  > build/ci/function.log 2>&1 &
function_pid=$!

# Measure the power-virus run's unit activity against its ceilings, and show that the check fails on its faults
echo "== power-virus activity and its fault cases"
make virus-activity-fault > build/ci/virus_activity.log 2>&1 &
virus_pid=$!

# Check the reference model and its cases
echo "== model tests"
python3 -m pytest model -q > build/ci/model.log 2>&1
record model $?
echo "== case files"
python3 model/gen_cases.py --check > build/ci/cases.log 2>&1
record cases $?

# Check that no control output is unknown after reset, and that the check fails on a lost reset
echo "== four-state reset check"
make reset-x > build/ci/reset_x.log 2>&1
record reset_x $?
echo "== four-state reset check on its fault case"
make reset-x-fault > build/ci/reset_x_fault.log 2>&1
record reset_x_fault $?

# Show that the clock tree check fails on its fault case
echo "== clock tree check on its fault case"
tclsh scripts/check_clocks.tcl tests/cases/clock_report_fault.txt > build/ci/clocks_fault.log 2>&1
code=$?
if [ "$code" -eq 1 ] && [ "$(grep -c '^FAIL' build/ci/clocks_fault.log)" -eq 2 ]; then
  record clocks_fault 0
else
  echo "the check passed its fault case or stopped another way (exit $code)" >> build/ci/clocks_fault.log
  record clocks_fault 1
fi

# Check the ECO's held-route helpers (held-wire DEF, guides, rule markers) on their cases and fault cases
echo "== held-wire DEF"
bash scripts/check_held_wires.sh build/ci/held_wires > build/ci/held_wires.log 2>&1
record held_wires $?

# Run the flow through global placement with its own checks
echo "== flow through global placement"
make ci-flow > build/ci/flow.log 2>&1
record flow $?

# Hold the placed design's constraints and taps to the limits
echo "== early sign-off on the placed database"
if [ -f build/tonatiuh_ibc/4_global_place.odb ]; then
  signoff run signoff/tonatiuh_ibc.toml --early build/tonatiuh_ibc/4_global_place.odb --out build/signoff/ci-early \
    > build/ci/early.log 2>&1
  record early $?
else
  echo "no placed database" > build/ci/early.log
  record early 1
fi

# Collect the function checks and the activity check
wait $function_pid
record function $?
wait $virus_pid
record virus_activity $?
grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|figures:" build/ci/function.log build/ci/early.log

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
