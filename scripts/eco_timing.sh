#!/usr/bin/env bash
# Every session of the ECO round on one layout, side by side
# Usage: eco_timing.sh DEF SPEF OUTDIR; OUTDIR/sessions.txt once all finished
set -uo pipefail
def=$1 spef=$2 out=$3
cpus=${ECO_CPUS:-0-7}
window=${ECO_WINDOW:-30}
mkdir -p "$out"
rm -f "$out/sessions.txt"
sessions="func:ss func:ff shift:ss shift:ff late:ss late:ff early:ss early:ff"
pids=()
for session in $sessions; do
  name=${session%%:*} corner=${session##*:}
  case $name in
    late) mode=func latency=$window ;;
    early) mode=func latency=-$window ;;
    *) mode=$name latency= ;;
  esac
  ECO_DEF=$def ECO_SPEF=$spef ECO_CORNER=$corner ECO_MODE=$mode ECO_AXI_LATENCY=$latency \
    ECO_TABLE=$out/${name}_$corner.tsv PNR_LIBSET=${PNR_LIBSET:-build/libset} \
    taskset -c "$cpus" openroad -exit -no_splash -threads 1 flow/eco_timing.tcl \
    > "$out/${name}_$corner.log" 2>&1 &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for session in $sessions; do
  name=${session%%:*} corner=${session##*:}
  log=$out/${name}_$corner.log
  if ! grep -q '^eco_timing: ' "$log"; then
    echo "eco_timing: ${name}_$corner did not finish, log in $log"; grep -E '^Error' "$log" | head -3
    failed=1
  else
    grep '^eco_timing: ' "$log"
  fi
done
# The list of sessions is written only when every one finished.
[ $failed -eq 0 ] && for session in $sessions; do grep -h '^eco_timing: ' "$out/${session%%:*}_${session##*:}.log"; done > "$out/sessions.txt"
exit $failed
