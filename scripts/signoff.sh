#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
outlines="${OUTLINES:-base final}"
source scripts/steps.sh

for outline in $outlines; do
  case "$outline" in base|final) ;; *) echo "unknown outline: $outline"; exit 2 ;; esac
done

outline_checks() {
  local outline="$1" jobs="$2" config=signoff/mtt.toml
  [ "$outline" = final ] && config=signoff/mtt_final.toml
  step "$outline: signoff run" signoff run "$config" -j "$jobs" --out "build/signoff/$outline"
  step "$outline: own checks (SLVT share, utilization, clock tree, idle power)" make own-checks OUTLINE="$outline"
  step "$outline: scan shift simulation of the final netlist" make scan-sim OUTLINE="$outline"
  step "$outline: four-state reset simulation" make four-state-sim OUTLINE="$outline"
}

final_log=build/mtt/final_layout.log
wait_final_layout() {
  wait "$final_layout"
  local status=$?
  cat "$final_log"
  return $status
}

# the final outline starts from the base's repaired database, so with both outlines its layout runs
# beside the base's checks, which then take fewer threads; the final's make passes the base's stamps
# in its first seconds, while the base's signoff run, which runs no make, is still starting
if [ "$outlines" = "base final" ]; then
  step "base: layout to GDS and views" make views OUTLINE=base THREADS="$threads"
  make views OUTLINE=final THREADS="$threads" > "$final_log" 2>&1 &
  final_layout=$!
  outline_checks base $(( (threads * 3 + 3) / 4 ))
  step "final: layout to GDS and views" wait_final_layout
  outline_checks final "$threads"
else
  for outline in $outlines; do
    step "$outline: layout to GDS and views" make views OUTLINE="$outline" THREADS="$threads"
    outline_checks "$outline" "$threads"
  done
fi

step "scan shift simulation on a broken chain" make scan-sim-fault OUTLINE=base
step "own checks on their fault inputs" make own-checks-faults
# the pin comparison needs both outlines' layouts
if [ "$outlines" = "base final" ]; then
  step "pins of the two outlines" make compare-pins
  step "pin comparison on a moved pin" make compare-pins-fault
else
  echo "== pin comparison not run: it needs both outlines (OUTLINES=$outlines)"
fi

steps_summary
