#!/usr/bin/env python3
"""Deliberate fault for the protection monitor: a copy of the RTL in which a record taken by a region fill is
left out of protected_ways until its tail loads."""
import argparse
import pathlib
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = pathlib.Path(args.rtl)
target = pathlib.Path(args.out)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
pending = target / "mtt_pending.sv"
text = pending.read_text()
report = "      if (guard_valid[g] && guard_slot[g][8:1] == broadcast_set)\n"
if text.count(report) != 1:
    raise SystemExit("the protected-ways term of the records was not found once in mtt_pending.sv")
pending.write_text(text.replace(report, "      if (guard_valid[g] && !guard_region_open[g] && guard_slot[g][8:1] == broadcast_set)\n"))
print(f"{pending}: region records are hidden from protected_ways until their tails load")
