#!/usr/bin/env bash
# Run make targets in order, stop at the first failure unless --keep-going is
# given, and print a tally
set -u
keep_going=0
if [ "${1:-}" = "--keep-going" ]; then
  keep_going=1
  shift
fi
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
    [ "$keep_going" -eq 1 ] || break
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
