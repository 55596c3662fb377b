#!/usr/bin/env bash
# Slice flow through placement, with its checks
set -uo pipefail
cd "$(dirname "$0")/.."

num_cores=${NUM_CORES:-4}
flow_timeout=${FLOW_TIMEOUT:-2400}
check_timeout=600

# Make the build folder behind the repository's link
mkdir -p "$(readlink -m build)"

echo "flow_slice: building the placed slice on $num_cores threads"
if ! timeout "$flow_timeout" make slice-place NUM_CORES="$num_cores"; then
  echo "flow_slice: the flow did not reach a placed slice"
  echo "flow_slice: 0 passed, 1 failed"
  exit 1
fi

# Run each check; one that stops without its summary counts as failed
passed=0
failed=0
for check in slice-check-placed slice-check-floorplan; do
  echo "flow_slice: $check"
  output=$(mktemp)
  timeout "$check_timeout" make "$check" NUM_CORES="$num_cores" 2>&1 | tee "$output"
  status=${PIPESTATUS[0]}
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$output" | tail -1)
  rm -f "$output"
  if [ -z "$summary" ]; then
    echo "flow_slice: $check stopped without a result (status $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  if [ "$status" -ne 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ]; then
    echo "flow_slice: $check exited with status $status"
    failed=$((failed + 1))
  fi
done

echo "flow_slice: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
