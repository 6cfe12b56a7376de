#!/usr/bin/env bash
# runs each make target in turn, keeps going after a failure, and ends with a count
set -u
passed=0
failed=0
failed_names=""
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $step"
    echo "=== $step: FAILED after $(( $(date +%s) - start )) s"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failed_names"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
