# provins-mtt

`mtt` is the receive-side memory translation cache of a storage-target RDMA adapter. It translates
each incoming RDMA write (key, offset, length, tag) into a physical address or a fault at one
translation per cycle of a 1.0 GHz core clock, and applies host reregister and invalidate commands
with a fence that completes once no older lookup can still deliver the old translation. It is one
flat ASAP7 block with 20 SRAM macros: a region cache of 2 ways by 256 sets, a page cache of 8 ways by
256 sets, and a pending table of 48 misses with its payload in two register files. The design is
described in the [mtt specification](doc/specification.rst), its ports and registers in the
[mtt interface](doc/interface.rst) document.

![Routed base outline, 227 x 175 um core](doc/images/mtt_final_base.png)

The picture is the routed base outline (run E10, commit b67879e) with placement density under the
wiring: the region macros on the west, the page cluster of four column pairs in the centre, the two
payload register files in the south-west corner, and the pending table in the south band. The north
strip holds no macro.

**Status: base outline signed off, final outline not; the RTL has changed since both layouts.** The
base outline reaches `SIGNOFF PASS` on `signoff/mtt.toml` (run S8 on layout E10, flow of commit
b67879e), and every own check passes on the same layout. `make signoff OUTLINES=base` on a clean
clone built another layout (E17, +10.0 ps of setup, +8.0 ps of hold), whose sign-off S10 passes 28
checks and fails `rebuilt`, because the layout does not repeat E10 and its views differ from the
committed ones; on E17 the macros of way 4 also lead by only 31.5 ps against 40. The base is
therefore not yet signed off from a clean checkout. The final outline, built from E10's netlist
through three repair rounds (E14), passes 23 sign-off checks in S9 and leaves setup at -29.8 ps on 2 endpoints, hold at -4.6 ps at FF on 14 endpoints and one port register 52.0 ps
from the mean; its utilization is 57.2% against 55% (record "Fifth pass"). Since these layouts, the
RTL has protection records that fix review rows F2 and F3, in which two keys of one region set could
take turns in one way and never complete; no layout contains them yet, and both outlines are to be
built again from the present RTL. Release 1.0 is not declared. The routed final outline is pictured
in [doc/images/mtt_final_final.png](doc/images/mtt_final_final.png).

## Targets and results

Base-outline figures come from layout E10 and its sign-off S8 (flow of commit b67879e, record
"Fourth pass"), those of the final outline from E14 and its sign-off S9 (flow of commit 1d5693f on
E10's netlist, record "Fifth pass"). Both layouts carry the RTL of commit 387d034, before the
protection records.

| Target | Limit | Base outline (E10, S8) | Final outline (E14, S9) |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | 9 |
| Hit throughput | 100% | 100 | 100 |
| Background scan | at most 1,024 cycles | 1,024 | 1,024 |
| Lookups during a scan | at least 75% | 75 | 75 |
| Bench runs | all pass | 16 of 16 items, with the case6 run | 16 of 16 items |
| Directed runs case7 to case9 with the protection monitor (rows F2, F3) | pass | case7 fails on the layouts' RTL; all pass on the present RTL (`make bench-protect`) | as the base |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches |
| Mutants | 85% general, 70% control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Setup at placement, SS, ideal clocks | within 50 ps of zero | +10.5 ps (P18) | +14.8 ps (P20) |
| Setup, extracted, SS, both modes | no negative slack | +12.0 ps | -29.8 ps, 2 endpoints |
| Hold, extracted, every corner, both modes | no negative slack | +10.5 ps at SS, +13.7 at TT, +8.0 at FF | -4.6 ps at FF on 14 endpoints; SS and TT pass |
| Port register skew | within 50 ps of the mean | 27.2 ps | 52.0 ps on 1 of 869 registers |
| Clock slew at TT | at most 60 ps | 44.9 ps | 46.7 ps |
| Signal slew | at most 320 ps | worst 308 ps at SS | pass |
| Clock insertion at SS | about 400 ps | 439 ps | 449 ps |
| Equivalence, gate-level runs | pass | pass (24 gate-level runs) | pass (24 gate-level runs) |
| LVS, routing, grid, placement, macros | pass | pass | pass |
| DRC | no class beyond a stock block's | pass | pass |
| Static IR drop | at most 3% per rail | 2.09% (VDD), 1.95% (VSS) | 2.20% (VDD), 1.87% (VSS) |
| Scan | 16 chains, one on apb_clk, shift through every chain | pass | pass |
| Four-state reset | no control output unknown | pass | pass |
| SLVT share | at most 25% of cells | 6.5% | 7.6% |
| Utilization | 55% in the final outline | 51.6% (reported only) | 57.2%, over the check's 53 to 57% |
| Die area | at most 42,450 um2 base, 38,200 um2 final | 41,474 um2 | 37,414 um2 |
| Standard-cell idle power | at most 15% of full load | 14.6% (2.21 of 15.13 mW) | 14.7% (2.24 of 15.25 mW) |
| Macro clock lead at FF | at least 40 ps | least 50.1 ps | way 4's two macros 34.4 ps |
| Clock branches | within 50 ps of the mean | within 12.0 ps at every corner | within 37.4 ps at every corner |
| Logic and pin order held against the base (`[frozen]`) | pass | - | pass |
| Pin comparison of the outlines | kept edges unchanged, north pins in order | pass (E10 with E14) | pass |
| Cells | about 50,000 | 48,778 (38,013 synthesized, 10,364 flops) | 48,723 |

Run names refer to the [table of runs](runs/README.rst), which holds the records of the runs that
decided something. The sign-off figures of each run are in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at commit 374073c. Since then it was changed for design review rows C4 (commit
ce4d274), C7 and C8 (commit fe22c2f), D1 and S6 (commit 387d034): the response queue writes every
response at its write pointer, `lookup_ready` and `cmd_ready` rise only near a valid, the pending
table's loop state is plain flops behind its unit gate with the match result staged for one edge,
and a region fill no longer evicts a way whose page walks or replays are still in flight. Each change
has its reason in its commit message, in `doc/design_review.rst` and in the run record that follows.
Commit 35d5044 adds protection records for review rows F2 and F3 (+1.3% synthesized area): the
lookups replayed after a page or region fill keep its region way protected until the last of them
has passed L6 unmarked, and a writing fill waits for a free record. No layout contains it yet.

## Outline

The outlines are 227 x 175 um (base) and 227 x 157.5 um (final) of core, inside the locked die-area
goals. The final outline holds 57.2% of its core in cells, taps and macros (E14), over the own
check's range of 53 to 57%. At 55% its core would need 37,170 um2, which with its margins exceeds the
locked die goal, so the 55% is not reachable with these cells inside that goal; a core about 2.7 um
taller in both outlines would give about 56% (record "Fifth pass"). The final outline is built from
the base outline's final netlist (`[frozen]` logic and pin order), with the base's scan order and its west, south and east pins in place.

## Closed

- Base outline: `SIGNOFF PASS` in run S8 on layout E10 (29 checks, among them slack, electrical,
  clocks, IR drop, DRC, LVS, equivalence and the gate-level runs), and every own check on the same
  layout (idle power, SLVT share, macro clock lead, clock branches, scan shift, four-state reset).
- Final outline (E14, S9): frozen logic and pin order against the base netlist, electrical, IR drop,
  DRC, LVS, equivalence, gate-level runs, idle power, SLVT share, clock branches, scan shift,
  four-state reset and the pin comparison pass. The hand-off views of both outlines come from make
  and pass sign-off's `[[rebuilt]]` comparison against the build that made them (S8, S9); a clean
  build's views do not match them (S10).
- Review rows F2 and F3 (region-way protection) and G1 fixed in the RTL, with two design reviews of
  the change (rows F3, H1 to H7, K1 to K7), the directed runs `case7` to `case9` and a protection
  monitor bound into the design (`make bench-protect`, seen to fail on three faulty copies of the RTL
  by `make bench-protect-fault`).
- Specification, interface, design review table (rows R1 to R12, m1 to m3, S1 to S6, F1 to F3, C1 to
  C11, D1, G1 to G3, H1 to H7, K1 to K7) and integration notes in `doc/`.
- Full-size RTL with all 20 macros behind wrappers; reference model, protocol models (now with the
  region-way protection and a progress assertion) and the self-checking bench, including the
  five-key region case (case6).
- Flow from synthesis to GDS driven by make: scan stitching by place, a clock trunk placed by query
  with unit-gate copies at its taps, chains reordered by clock leaf net, timing on global routes at
  placement and after the tree, three repair rounds on the routed database, each on the previous
  round's extracted layout (cell sizes first, hold last at SS, TT and FF, a router stopped on a pin
  without an access point routed again in a new session), extraction, GDS and hand-off views
  (`make views`, committed under `views/`).
- Estimate calibrated against extraction (record "Estimate against extraction").
- Power grid: static drop 2.09% and no DRC marker on the base outline (record "Power grid").

## Open

- Both outlines are to be built again from the present RTL, which has the protection records; the
  timing of their new paths (rows H7 and K6) and the area they add are unmeasured in a layout. Review
  rows H1 and K1 stay open: a region fill that starts with a way free can still take a way that
  becomes protected before its choice (lost walks, no wrong result).
- Final outline (S9 on E14): setup -29.8 ps at SS on `u_pipe.select_bytes_valid[23]`, behind three
  hold cells that the repair rounds added and judged before they were routed, and -0.8 ps on
  `u_pending.u_table.staged_overflow`; hold -4.6 ps at FF on 14 endpoints; one port register 52.0 ps
  from the mean against 50; utilization 57.2%; the macros of way 4 lead their launching register by
  34.4 ps at FF against 40. All are in `signoff/pending`.
- In the final outline the tree stage's estimate reads about 150 ps better than the routed layout
  (70 ps in the base), from nets that cross the page cluster east to west and detour over M6 or
  round the columns (record "Fifth pass"); the floorplan is not changed yet.
- Runs at one thread count repeat their logs but not always their databases: a clean clone's
  placement at 8 threads ordered the pins of two nets differently from the kept build's, and from its
  clock tree on the figures parted (+10.9 ps against +9.6 ps on the estimate).
- `make signoff` from a clean checkout: the base half (S10 on E17) fails `rebuilt` and the macro
  clock lead, since a clean build does not repeat the committed layout (record "Fifth pass"); the
  source of the difference, first seen in the placement's repair, is not found. The final half was
  not run.
- Release 1.0 is not declared.
- Two entries that miss on one unchanged page set take the same victim way, so the later fill evicts
  the earlier line and that page misses again. Translations are correct.
- The register bank ignores requests for 48 core cycles after a core reset, which assumes an
  `apb_clk` of at least 60 MHz (the integration notes give the access time).
- Scan chain tracing is repeated in `flow/scan_kept.tcl` and `flow/scan_order.tcl`, and the bench and
  the scripts keep two copies of the regfile model, because Icarus cannot compile the bench's package
  counter.
- The directed runs `case8` and `case9` repeat much of their trial set-up in `tb/mtt_tb.sv`, and the
  protection monitor repeats the pending unit's parameters.
- Mutant survivors with no effect at the ports are listed in the record "Mutants".

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with the OpenROAD flow scripts' ASAP7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, and ImageMagick
for the README picture. `make model` runs the protocol models with Rumur (Debian package `rumur`),
outside CI.

## Use

    make ci                     # the test command, as .ci/run calls it
    make place OUTLINE=base     # synthesis, floorplan, global placement with scan stitching, placement
    make gds OUTLINE=final      # on through the clock tree, routing, the repair rounds, the final database and GDS
    make views OUTLINE=base     # hand-off views: Liberty by mode at SS, TT and FF, LEF, netlist, SDC, SPEF, GDS, pins
    make read-back OUTLINE=base # time the block from its LEF and Liberty in a wrapper, read the GDS
    make correlate OUTLINE=base # estimate against extraction on the routed layout before the repair rounds
    make bench-protect          # sign-off runs and case7 to case9 with the protection monitor bound into the design
    make bench-protect-fault    # the monitor on three faulty copies of the RTL
    make signoff                # both outlines from a clean checkout, signoff run and the own checks
    make signoff OUTLINES=base  # one outline's steps only (no pin comparison)
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool. Runs at one count repeat their logs, but a
clean build has not repeated a kept layout exactly (see Open). Each stage
saves its database in `build/mtt/OUTLINE/` and reruns only when the contents of its inputs change.
