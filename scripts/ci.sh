#!/usr/bin/env bash
# runs each CI stage, keeps going after a failure, and prints one closing line
set -uo pipefail
passed=0
failed=0
failures=()

stage() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

stage bench make bench
stage place make place
stage check-floorplan make check-floorplan
stage check-floorplan-bad make check-floorplan-bad
stage scan-check make scan-check
stage scan-check-bad make scan-check-bad
stage topmetal2-space-check-bad make topmetal2-space-check-bad
stage early make early

if [ "$failed" -gt 0 ]; then
  echo "failed stages: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
