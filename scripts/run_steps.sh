#!/usr/bin/env bash
# Run make targets in order, stop at the first failure, and print a tally
set -u
passed=0
failed=0
for target in "$@"; do
  echo "=== $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target: pass"
  else
    failed=$((failed + 1))
    echo "=== $target: FAIL"
    break
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
