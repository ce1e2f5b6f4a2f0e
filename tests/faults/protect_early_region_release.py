#!/usr/bin/env python3
"""Deliberate fault for the protection monitor: a copy of the RTL in which a record taken by a region fill is
released by the first lookup that passes L6 unmarked, not by its tail."""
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

edits = [
    ("  logic [GUARDS-1:0] guard_region_open;\n",
     "  logic [GUARDS-1:0] guard_region_open;\n  logic [GUARDS-1:0] guard_from_region;\n"),
    ("&& l6_miss_row == guard_tail[g];\n",
     "&& (l6_miss_row == guard_tail[g] || guard_from_region[g]);\n"),
    ("      if (page_allocate[g])\n        guard_slot[g] <= page_slot;\n"
     "      else if (region_allocate[g])\n        guard_slot[g] <= region_slot;\n",
     "      if (page_allocate[g]) begin\n        guard_slot[g] <= page_slot;\n        guard_from_region[g] <= 1'b0;\n"
     "      end else if (region_allocate[g]) begin\n        guard_slot[g] <= region_slot;\n"
     "        guard_from_region[g] <= 1'b1;\n      end\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        raise SystemExit(f"{pending}: the line {old.strip()!r} was not found once")
    text = text.replace(old, new)
pending.write_text(text)
print(f"{pending}: region records are released by the first unmarked lookup")
