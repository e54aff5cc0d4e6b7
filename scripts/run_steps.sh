#!/usr/bin/env bash
# Run make targets in order and print a tally with each step's time. Without
# --keep-going the run stops at the first failure. With --lanes, each argument
# is a lane of space-separated targets; lanes run side by side, each in order,
# with its output in LOG_DIR/<first target>.log, printed when all lanes end.
set -u
keep_going=0
lanes=0
while [ $# -gt 0 ]; do
  case "$1" in
    --keep-going) keep_going=1; shift ;;
    --lanes) lanes=1; shift ;;
    *) break ;;
  esac
done

run_lane() {
  local label=$1 passed=0 failed=0 target start status
  shift
  for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    make --no-print-directory "$target"
    status=$?
    if [ $status -eq 0 ]; then
      passed=$((passed + 1))
      echo "=== $target: pass in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      echo "=== $target: FAIL in $(( $(date +%s) - start )) s"
      [ "$keep_going" -eq 1 ] || break
    fi
  done
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

if [ "$lanes" -eq 0 ]; then
  run_lane ci "$@"
  exit $?
fi

log_dir=${LOG_DIR:-build/logs}
mkdir -p "$log_dir"
pids=()
logs=()
for lane in "$@"; do
  read -r -a targets <<< "$lane"
  log="$log_dir/${targets[0]}.log"
  logs+=("$log")
  run_lane lane "${targets[@]}" > "$log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
passed=0
failed=0
for log in "${logs[@]}"; do
  echo "##### $log"
  cat "$log"
  passed=$((passed + $(grep -c '^=== .*: pass in' "$log")))
  failed=$((failed + $(grep -c '^=== .*: FAIL in' "$log")))
done
echo "ci: $passed passed, $failed failed"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
