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

**Status: base outline signed off, final outline not.** The base outline reaches `SIGNOFF PASS` on
`signoff/mtt.toml` (run S8 on layout E10, flow of commit b67879e), and every own check passes on the
same layout. The fourth pass found that the repair round had timed the clock trunk without its
parasitics, rebuilt it as three rounds on extracted layouts and took the base from -86.9 ps of setup
after routing to +12.0 ps (record "Fourth pass"). `make signoff` from a clean checkout has not been
run. The final outline has not been rebuilt from the signed-off base netlist yet: its figures below are
the second pass's, on the old RTL, and release 1.0 is not declared.

## Targets and results

Base-outline figures come from layout E10 and its sign-off S8 (flow of commit b67879e, record
"Fourth pass"), those of the final outline from E1 and S2 of the second pass (RTL of commit ce4d274,
record "Second full pass").

| Target | Limit | Base outline (E10, S8) | Final outline (E1, S2) |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | 9 |
| Hit throughput | 100% | 100 | 100 |
| Background scan | at most 1,024 cycles | 1,024 | 1,024 |
| Lookups during a scan | at least 75% | 75 | 75 |
| Bench runs | all pass | 16 of 16 items, with the case6 run | 16 of 16 |
| Directed run case7, review row F2 | pass | fails (listed miss, RTL not changed) | not run |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | pass |
| Mutants | 85% general, 70% control | 27 of 30, 20 of 20 | 26 of 30, 14 of 20 |
| Setup at placement, SS, ideal clocks | within 50 ps of zero | +10.5 ps (P18) | +0.6 ps (P17) |
| Setup, extracted, SS, both modes | no negative slack | +12.0 ps | -302.3 ps, 414 endpoints |
| Hold, extracted, every corner, both modes | no negative slack | +10.5 ps at SS, +13.7 at TT, +8.0 at FF | -92.3 ps at SS, -42.5 at FF |
| Port register skew | within 50 ps of the mean | 27.2 ps | 159 ps |
| Clock slew at TT | at most 60 ps | 44.9 ps | 192 ps on 57 pins |
| Signal slew | at most 320 ps | worst 308 ps at SS | 23 pins over |
| Clock insertion at SS | about 400 ps | 439 ps | about 800 ps |
| Equivalence, gate-level runs | pass | pass (24 gate-level runs) | pass |
| LVS, routing, grid, placement, macros | pass | pass | pass |
| DRC | no class beyond a stock block's | pass | 86 markers on the power straps |
| Static IR drop | at most 3% per rail | 2.09% (VDD), 1.95% (VSS) | 20.7% |
| Scan | 16 chains, one on apb_clk, shift through every chain | pass | pass |
| Four-state reset | no control output unknown | pass | pass |
| SLVT share | at most 25% of cells | 6.5% | 14.2% |
| Utilization | 55% in the final outline | 51.6% (reported only) | 56.7% |
| Die area | at most 42,450 um2 base, 38,200 um2 final | 41,474 um2 | 37,414 um2 |
| Standard-cell idle power | at most 15% of full load | 14.6% (2.21 of 15.13 mW) | 22.9% |
| Macro clock lead at FF | at least 40 ps | least 50.1 ps | 17 of 20 short |
| Clock branches | within 50 ps of the mean | within 12.0 ps at every corner | 91.6 ps at SS |
| Pin comparison of the outlines | kept edges unchanged, north pins in order | not rerun | pass |
| Cells | about 50,000 | 48,778 (38,013 synthesized, 10,364 flops) | 47,544 |

Run names refer to the [table of runs](runs/README.rst), which holds the records of the runs that
decided something. The sign-off figures of each run are in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at commit 374073c. Since then it was changed for design review rows C4 (commit
ce4d274), C7 and C8 (commit fe22c2f), D1 and S6 (commit 387d034): the response queue writes every
response at its write pointer, `lookup_ready` and `cmd_ready` rise only near a valid, the pending
table's loop state is plain flops behind its unit gate with the match result staged for one edge,
and a region fill no longer evicts a way whose page walks or replays are still in flight. Each change
has its reason in its commit message, in `doc/design_review.rst` and in the run record that follows.

## Outline

The outlines are 227 x 175 um (base) and 227 x 157.5 um (final) of core, inside the locked die-area
goals. The final outline held 56.7% of its core in cells, taps and macros in the second pass. The
final outline is built from the base outline's final netlist (`[frozen]` logic and pin order), with
the base's scan order and its west, south and east pins in place.

## Closed

- Base outline: `SIGNOFF PASS` in run S8 on layout E10 (29 checks, among them slack, electrical,
  clocks, IR drop, DRC, LVS, equivalence and the gate-level runs), and every own check on the same
  layout (idle power, SLVT share, macro clock lead, clock branches, scan shift, four-state reset).
- Specification, interface, design review table (rows R1 to R12, m1 to m3, S1 to S6, F1, F2, C1 to
  C11, D1, G1 to G3) and integration notes in `doc/`.
- Full-size RTL with all 20 macros behind wrappers; reference model, protocol models (now with the
  region-way protection and a progress assertion) and the self-checking bench, including the
  five-key region case (case6).
- Flow from synthesis to GDS driven by make: scan stitching by place, a clock trunk placed by query
  with unit-gate copies at its taps, chains reordered by clock leaf net, timing on global routes at
  placement and after the tree, three repair rounds on the routed database, each on the previous
  round's extracted layout (cell sizes first, hold last at SS, TT and FF), extraction, GDS and
  hand-off views (`make views`, committed under `views/`).
- Estimate calibrated against extraction (record "Estimate against extraction").
- Power grid: static drop 2.09% and no DRC marker on the base outline (record "Power grid").

## Open

- The final outline was not rebuilt from the signed-off base netlist in this pass. Its build from E10
  was routed (R9) and read -144.1 ps of setup and -28.1 ps of hold extracted, before any repair round
  (record "Fourth pass"). Its figures, pending rows and committed views are still the second pass's, and its
  `[frozen]` check stands in `signoff/pending`. The hand-off views of the final outline, the pin
  comparison and release 1.0 wait for it.
- `make signoff` from a clean checkout was not run.
- Review row F2, found by the protocol model: a page entry stops protecting its region way when its
  fill is written, before its replayed lookups read the row again, and a region fill of another key
  can take the way in between. Two keys taking turns in one way then never complete. The bench run
  `case7` (`make bench-case7`, outside the sign-off bench list) fails on the present RTL when the
  replay is held back by `resp_ready`. The RTL is not changed yet.
- Review row G1: a region fill can wait up to 1,023 cycles while unrelated replays keep the last
  two written slots protected. It ends in bounded time; not fixed.
- Two entries that miss on one unchanged page set take the same victim way, so the later fill evicts
  the earlier line and that page misses again. Translations are correct.
- The register bank ignores requests for 48 core cycles after a core reset, which assumes an
  `apb_clk` of at least 60 MHz (the integration notes give the access time).
- Scan chain tracing is repeated in `flow/scan_kept.tcl` and `flow/scan_order.tcl`, and the bench and
  the scripts keep two copies of the regfile model, because Icarus cannot compile the bench's package
  counter.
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
    make bench-case7            # directed run for review row F2 (fails on the present RTL)
    make signoff                # both outlines from a clean checkout, signoff run and the own checks
    make signoff OUTLINES=base  # one outline's steps only (no pin comparison)
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool, so that runs repeat exactly. Each stage
saves its database in `build/mtt/OUTLINE/` and reruns only when the contents of its inputs change.
