#!/usr/bin/env bash
# directed bench runs outside the sign-off bench list, each given as its plusargs or a bare test name, built
# with Verilator and the protection monitor
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "bench_case: no run given"
  exit 1
fi

out="${BENCH_OUT:-build/bench}"
rtl_dir="${BENCH_RTL:-rtl}"
rtl_dir="${rtl_dir%/}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
mkdir -p "$out/models"

# the kit's fakeram models OR the write data into the old row, so the bench builds from copies that
# write the row, as the macros' Liberty and the wrappers assume
for model in fakeram7_256x34 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$kit/$model.v" > "$out/models/$model.v"
  if cmp -s "$kit/$model.v" "$out/models/$model.v"; then
    echo "bench_case: the write of $kit/$model.v was not found, so the model is not corrected"
    exit 1
  fi
done

# BENCH_RTL names a directory that holds the design's files under their own names, for a changed copy
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + f[3:] for f in json.load(open('design.json'))['files']))" "$rtl_dir")
for file in $rtl; do
  if [ ! -f "$file" ]; then
    echo "bench_case: $file does not exist"
    exit 1
  fi
done
package="$rtl_dir/mtt_pkg.sv"
rtl=$(echo "$rtl" | tr ' ' '\n' | grep -vxF "$package" | tr '\n' ' ')
bench=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['bench']['files'] if not f.endswith('pkg.sv')))")

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module mtt_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -I"$rtl_dir" -I. \
  "$package" tb/mtt_tb_macro_pkg.sv tb/mtt_tb_pkg.sv "$out/models/fakeram7_256x34.v" \
  "$out/models/fakeram_256x128.v" tb/fakeram_256x64.sv tb/fakeregfile_64x64.sv $rtl $bench \
  tb/mtt_protection_monitor.sv > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# the bench exits with 0 after a failure too, so its verdict lines decide; Verilator writes its own
# report after them, and the monitor repeats a failure of its own after the bench's verdict
failed=0
for run in "$@"; do
  plusargs=()
  for word in $run; do
    word="${word#+}"
    case "$word" in
      *=*) plusargs+=("+$word") ;;
      *) plusargs+=("+test=$word") ;;
    esac
  done
  name=$(printf '%s,' "${plusargs[@]#+}")
  name="${name%,}"
  log="$out/$name.log"
  "$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=1 > "$log" 2>&1 || true
  grep -E "^(case|BENCH|summary)" "$log" | tail -40 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    echo "bench_case: $name failed (verdict: ${verdict:-none})"
    failed=1
  else
    echo "bench_case: $name passed"
  fi
done
exit "$failed"
