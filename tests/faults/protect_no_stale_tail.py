#!/usr/bin/env python3
"""Deliberate fault for the protection monitor: a copy of the RTL in which a stale-marked lookup no longer
becomes its record's tail."""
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
move = "      if (guard_stale[g])\n        guard_tail[g] <= l6_miss_row;\n      else if"
if text.count(move) != 1:
    raise SystemExit("the stale tail move was not found once in mtt_pending.sv")
pending.write_text(text.replace(move, "      if"))
print(f"{pending}: the stale tail move is taken out")
