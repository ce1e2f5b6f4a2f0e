#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
outlines="${OUTLINES:-base final}"
source scripts/steps.sh

for outline in $outlines; do
  case "$outline" in base|final) ;; *) echo "unknown outline: $outline"; exit 2 ;; esac
  config=signoff/mtt.toml
  [ "$outline" = final ] && config=signoff/mtt_final.toml
  step "$outline: layout to GDS and views" make views OUTLINE="$outline" THREADS="$threads"
  step "$outline: signoff run" signoff run "$config" -j "$threads" --out "build/signoff/$outline"
  step "$outline: own checks (SLVT share, utilization, clock tree, idle power)" make own-checks OUTLINE="$outline"
  step "$outline: scan shift simulation of the final netlist" make scan-sim OUTLINE="$outline"
  step "$outline: four-state reset simulation" make four-state-sim OUTLINE="$outline"
done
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
