#!/usr/bin/env bash
# one directed bench run outside the sign-off bench list, built with Verilator into build/bench
set -euo pipefail
cd "$(dirname "$0")/.."

test_name="$1"
out=build/bench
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

rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/mtt_pkg.sv'))")
bench=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['bench']['files'] if not f.endswith('pkg.sv')))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module mtt_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
  rtl/mtt_pkg.sv tb/mtt_tb_macro_pkg.sv tb/mtt_tb_pkg.sv "$out/models/fakeram7_256x34.v" \
  "$out/models/fakeram_256x128.v" tb/fakeram_256x64.sv tb/fakeregfile_64x64.sv $rtl $bench > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# the bench exits with 0 after a failure too, so its verdict line decides; Verilator writes its own
# report after it
"$out/obj/bench" +verilator+seed+1 +test="$test_name" +period_ns=1 > "$out/$test_name.log" 2>&1 || true
grep -E "^(case|BENCH|summary)" "$out/$test_name.log" | tail -40
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$test_name.log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$out/$test_name.log"; then
  echo "bench_case: $test_name failed (verdict: ${verdict:-none})"
  exit 1
fi
