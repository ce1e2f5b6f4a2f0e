#!/usr/bin/env python3
"""Deliberate faults for the protection monitor: a copy of the RTL with one fault in the protection records of
mtt_pending.sv or in the refusal of a region fill by mtt_region_sequencer.sv. Each edit must match exactly once."""
import argparse
import pathlib
import shutil

FAULTS = {
    # a stale-marked lookup no longer becomes its record's tail
    "protect_no_stale_tail": ("mtt_pending.sv", [
        ("      if (guard_stale[g])\n        guard_tail[g] <= l6_miss_row;\n      else if", "      if"),
    ]),
    # a record taken by a region fill is released by the first lookup that passes L6 unmarked
    "protect_early_region_release": ("mtt_pending.sv", [
        ("  logic [GUARDS-1:0] guard_region_open;\n",
         "  logic [GUARDS-1:0] guard_region_open;\n  logic [GUARDS-1:0] guard_from_region;\n"),
        ("&& l6_miss_row == guard_tail[g];\n",
         "&& (l6_miss_row == guard_tail[g] || guard_from_region[g]);\n"),
        ("      if (page_allocate[g])\n        guard_slot[g] <= page_slot;\n"
         "      else if (region_allocate[g])\n        guard_slot[g] <= region_slot;\n",
         "      if (page_allocate[g]) begin\n        guard_slot[g] <= page_slot;\n        guard_from_region[g] <= 1'b0;\n"
         "      end else if (region_allocate[g]) begin\n        guard_slot[g] <= region_slot;\n"
         "        guard_from_region[g] <= 1'b1;\n      end\n"),
    ]),
    # a region record is left out of protected_ways until its tail loads
    "protect_hidden_region_record": ("mtt_pending.sv", [
        ("      if (guard_valid[g] && guard_slot[g][8:1] == broadcast_set)\n",
         "      if (guard_valid[g] && !guard_region_open[g] && guard_slot[g][8:1] == broadcast_set)\n"),
    ]),
    # a region fill at the fill port is refused at its first read even when a way of its set is free
    "protect_refuse_free_set": ("mtt_region_sequencer.sv", [
        ("(query_port & query_ready & (state == SEQUENCER_IDLE) & ~(|eligible)));\n",
         "(query_port & query_ready & (state == SEQUENCER_IDLE)));\n"),
    ]),
    # the first read of the port fill's set neither starts nor refuses it and is forgotten, so a later read
    # that finds both ways protected refuses it
    "protect_refuse_later_read": ("mtt_region_sequencer.sv", [
        ("  logic [1:0] released_port;\n", "  logic [1:0] released_port;\n  logic port_read_seen;\n"),
        ("assign fill_may_start = queried_waiting & query_ready & (",
         "assign fill_may_start = queried_waiting & query_ready & (~query_port | port_read_seen) & ("),
        ("(query_port & query_ready & (state == SEQUENCER_IDLE) & ~(|eligible)));\n",
         "(query_port & query_ready & port_read_seen & (state == SEQUENCER_IDLE) & ~(|eligible)));\n"),
        ("      released_port <= '0;\n    else if (query_ready && query_port)\n      released_port <= eligible;\n  end\n",
         "      port_read_seen <= 1'b0;\n    else if (query_ready && query_port)\n      port_read_seen <= 1'b1;\n  end\n\n"
         "  assign released_port = '0;\n"),
    ]),
}

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

target = pathlib.Path(args.out)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(pathlib.Path(args.rtl), target)
name, edits = FAULTS[args.fault]
source = target / name
text = source.read_text()
for old, new in edits:
    if text.count(old) != 1:
        raise SystemExit(f"{source}: the line {old.strip()!r} was not found once")
    text = text.replace(old, new)
source.write_text(text)
print(f"{source}: {args.fault}")
