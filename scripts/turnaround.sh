#!/bin/sh
# Step turnaround on the RTL
# Fails when a step or pass turnaround exceeds LIMIT cycles, or when the figures are missing.
set -e
cd "$(dirname "$0")/.."
limit=${LIMIT:-18}

# Run the block harness on the workload
echo "turnaround: running the block harness on the workload set"
CASES=workload sh tests/unit/top_run.sh > build/turnaround.log 2>&1 || {
  cat build/turnaround.log
  echo "turnaround: FAIL, the block harness did not pass"
  exit 1
}

# Read the figures
step=$(sed -n 's/^FIGURE step_turnaround_max \([0-9]*\)$/\1/p' build/turnaround.log)
pass=$(sed -n 's/^FIGURE pass_turnaround [0-9]* \([0-9]*\)$/\1/p' build/turnaround.log)
if [ -z "$step" ] || [ -z "$pass" ]; then
  echo "turnaround: FAIL, the harness printed no turnaround figures"
  exit 1
fi
echo "turnaround: step $step cycles, pass $pass cycles, limit $limit"

# Compare with the limit
if [ "$step" -gt "$limit" ] || [ "$pass" -gt "$limit" ]; then
  echo "turnaround: FAIL"
  exit 1
fi
echo "turnaround: PASS"
