#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

step "function sign-off (lock, design, bench, mutants, coverage)" \
  signoff run signoff/mtt.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_function
step "directed runs and the region-way protection monitor" make bench-protect
step "protection monitor on a faulty RTL" make bench-protect-fault
step "directed runs listed in signoff/pending still fail as listed" make bench-pending
step "flow through placement" make ci-flow THREADS="$threads"
step "register bank counters behind clock gates" make check-counter-gates
step "counter gate check on a faulty netlist" make check-counter-gates-fault
step "early sign-off on the placed database" \
  signoff run signoff/mtt.toml --early build/mtt/base/place.odb -j "$threads" --out build/signoff/ci_early
step "floorplan and scan targets" make check-floorplan OUTLINE=base
step "floorplan check on a faulty input" make check-floorplan-fault
step "chain check on a faulty chain list" make check-chains-fault OUTLINE=base
step "four-state reset simulation of the synthesized netlist" make four-state-sim OUTLINE=base SIM_NETLIST=none
step "four-state simulation on a faulty netlist" make four-state-sim-fault OUTLINE=base
step "own sign-off checks on their fault inputs" make own-checks-faults

steps_summary
