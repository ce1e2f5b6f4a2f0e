# provins-mtt

`mtt` is the receive-side memory translation cache of a storage-target RDMA adapter. It translates
each incoming RDMA write (key, offset, length, tag) into a physical address or a fault at one
translation per cycle of a 1.0 GHz core clock, and applies host reregister and invalidate commands
with a fence that completes once no older lookup can still deliver the old translation. It is one
flat ASAP7 block with 20 SRAM macros: a region cache of 2 ways by 256 sets, a page cache of 8 ways by
256 sets, and a pending table of 48 misses with its payload in two register files. The design is
described in the [mtt specification](doc/specification.rst), its ports and registers in the
[mtt interface](doc/interface.rst) document.

![Routed base outline, 227 x 178.74 um core](doc/images/mtt_final_base.png)

![Routed final outline, 227 x 160.38 um core](doc/images/mtt_final_final.png)

The picture is the routed base outline (run E28, record "Eighth pass") with placement density under
the wiring: the region macros on the west, the page cluster of four column pairs in the centre, the
two payload register files in the south-west corner, and the pending table in the south band. The
north strip holds no macro. The second picture is the final outline (run E31), 18.36 um shorter, with
the region and page macros raised by 12.96 um and the response queue in the south-east.

**Status: the base outline passes sign-off (SIGNOFF PASS) and `signoff run --release`; the final
outline must be built again and closed; release 1.0 is not declared.** The release build, run on a
new machine from a clean checkout of commit a468cca with an empty build folder (record "Tenth
pass"), rebuilt the base outline as E35, with every stage's summary, the committed base views and
the signoff figures equal to E28's. Its signoff run S19 ended in SIGNOFF PASS, every own check
passed, and `signoff run --release` on that build, with the lock compared, ended in SIGNOFF PASS
(S20). The same build laid out the final outline again (E38): it meets setup and hold at every
corner, but its signoff run S21 fails on two checks. One port register (`region_fill_fields[85]`)
is clocked 57.5 ps late of the mean at SS, against 50 ps, and `[[rebuilt]]` finds its Liberty models
and `func` SDC different from the committed E31 views. The final outline does not repeat from run
to run, because the detailed placer's mirroring step flips cells differently from one input, in the
placement and in the tree stage, and every later stage follows it. The flow now leaves that step
out of the final outline (two runs then wrote identical databases), so the final outline's figures
below, from E31, come from the flow before that change.

## Targets and results

Base-outline figures come from E35, the release build's rebuild of E28 with the same summaries,
views and figures, and its sign-off S19 and S20 (record "Tenth pass"), at commit a468cca. Final-outline figures
come from E31 and its sign-off S15 and S16 (record "Eighth pass"), built from E28 in the eighth
pass's clean clone at commit 258bb2e.

| Target | Limit | Base outline (E35 = E28, S19/S20) | Final outline (E31, S15/S16) |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | 9 |
| Hit throughput | 100% | 100 | 100 |
| Background scan | at most 1,024 cycles | 1,024 | 1,024 |
| Lookups during a scan | at least 75% | 75 | 75 |
| Bench runs | all pass | 16 of 16 items, with the case6 run | 16 of 16 items |
| Directed runs case7 to case9 with the protection monitor (rows F2, F3) | pass | pass (`make bench-protect`, RTL) | pass (same RTL) |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches |
| Mutants | 85% general, 70% control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Setup at placement, SS, ideal clocks | within 50 ps of zero | +7.0 ps (P24) | +2.8 ps (P26) |
| Setup, extracted, SS, both modes | no negative slack | +7.9 ps | +10.6 ps |
| Hold, extracted, every corner, both modes | no negative slack | +9.6 ps at SS, +14.9 at TT, +8.1 at FF | +14.6 ps at SS, +15.3 at TT, +6.1 at FF |
| Port register skew | within 50 ps of the mean | 45.5 ps at SS (late side), 37.5 at TT, 32.8 at FF | 44.1 ps at SS (late side), 36.8 at TT, 34.1 at FF |
| Clock slew at TT | at most 60 ps | 49.9 ps | 50.0 ps |
| Signal slew | at most 320 ps | pass | pass |
| Clock insertion at SS | about 400 ps | 438 ps (mean over registers) | 447 ps (mean over registers) |
| Equivalence, gate-level runs | pass | pass (24 gate-level runs) | pass (24 gate-level runs) |
| LVS, routing, grid, placement, macros | pass | pass | pass |
| DRC | no class beyond a stock block's | pass | pass |
| Static IR drop | at most 3% per rail | 2.04% (VDD), 1.88% (VSS) | 2.25% (VDD), 2.20% (VSS) |
| Scan | 16 chains, one on apb_clk, shift through every chain | pass | pass |
| Four-state reset | no control output unknown | pass | pass |
| SLVT share | at most 25% of cells | 6.4% | 6.9% |
| Utilization | 55% in the final outline | 51.1% (reported only) | 56.6%, inside the check's 53 to 57% |
| Die area | at most 42,450 um2 base, 38,200 um2 final | 42,348 um2 | 38,101 um2 |
| Standard-cell idle power | at most 15% of full load | 14.1% (2.276 of 16.088 mW) | 14.3% (2.135 of 14.976 mW) |
| Macros settled: input hold at FF, input and output setup at SS | no negative slack | 49.9, 23.7 and 543.5 ps | 41.9, 18.1 and 569.4 ps |
| Clock branches | within 50 ps of the mean | within 18.9 ps at every corner | within 24.3 ps at every corner |
| Protection records' paths, extracted, SS (`make report-paths`) | no negative slack | gates +40.0 ps, registers +102.3 ps, L0 plan +212.1 ps | gates +58.3 ps, registers +39.6 ps, L0 plan +225.1 ps |
| Logic and pin order held against the base (`[frozen]`) | pass | - | pass (against E28, no change) |
| Pin comparison of the outlines | kept edges unchanged, north pins in order | - | pass (E28 with E31) |
| Cells | about 50,000 | 50,541 (38,659 synthesized, 10,436 flops) | 49,792 |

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
has passed L6 unmarked, and a writing fill waits for a free record. Every layout from E20 on contains
it.

## Outline

The cores are 227 x 178.74 um (base, 662 rows) and 227 x 160.38 um (final, 594 rows), for dies of
42,348 and 38,101 um2 (the final by its outline settings) inside the locked die-area goals, the final die 10.0% shorter. The final
outline holds 56.6% of its core on E31; 55% would need a die over the locked goal, so the final
core is as tall as that goal allows on whole rows (records "Fifth pass", "Sixth pass" and "Eighth
pass"). The final outline is built from the base outline's final netlist (`[frozen]` logic
and pin order), with the base's scan order and its west, south and east pins in place.

## Closed

- Base outline, release build: the make steps of `make signoff` from a clean checkout of commit
  a468cca with an empty build folder, on a new machine, rebuilt it (E35, the same summaries, views
  and figures as E28 and as the ninth pass's E34) with SIGNOFF PASS on `signoff/mtt.toml` (S19),
  every own check passing (idle power 14.1%, SLVT share, clock branches, macro settlement, scan
  shift, four-state reset), and `signoff run --release` passing with the lock compared (S20). Its
  hand-off views come from `make views`, are committed under `views/base`, and equal the rebuilt
  ones.
- Early port registers: the tree stage's setup repair had swapped the trunk's root chain and one
  tap's branch to SLVT; the clock tree's buffers are now held through every timing repair (commit
  b19ad10, review row C16, record "Eighth pass").
- Idle power: the clock-tree stage's balance delays ran in idle in front of the unit gates (0.37 of
  E20's 2.52 mW) and now stand behind them (0.14 mW on E24, record "Seventh pass"). Late port registers: the first repair
  round takes the last delay out of a branch that comes out late on the extracted wires (review rows
  C13 to C15, record "Seventh pass").
- Macro clocking: the 40 ps lead at FF, missed after three attempts, gave way to the rule it served,
  hold at FF and setup at SS on both sides of every macro (review row C12), held by the clock-tree
  check.
- Final outline from E28's netlist (E31): sign-off S15 passes every check but the comparison with
  E14's recorded figures, which S16 then recorded anew; frozen logic and pin order against E28 with no
  change, the pin comparison (west, east and south unchanged, north moved in order), and every own
  check (utilization 56.6%, idle power 14.3%, SLVT 6.9%, clock branches, macros, scan shift,
  four-state reset). Its views are committed under `views/final`, with the north-pin record.
- Builds repeat: scan stitching had removed its tie cells in an order that followed memory
  addresses, which changed the ids that later stages reuse. Global placement, placement and the tree
  stage now write byte-identical databases at 8 threads, run twice side by side and in a clean clone,
  and the clean clone's routing and first repair round wrote the same DEFs (record "Sixth pass").
  The eighth pass's clean build placed the base to a DEF byte-identical to the seventh pass's P22,
  and the ninth pass's clean build rebuilt E28 with identical DEFs at every stage (record
  "Ninth pass").
- Review rows F2 and F3 (region-way protection) and G1 fixed in the RTL, with two design reviews of
  the change (rows F3, H1 to H7, K1 to K7), the directed runs `case7` to `case9` and a protection
  monitor bound into the design (`make bench-protect`, seen to fail on three faulty copies of the RTL
  by `make bench-protect-fault`). Rows H7 and K6 measured on E20 (`make report-paths`).
- Specification, interface, design review table (rows R1 to R12, m1 to m3, S1 to S6, F1 to F3, C1 to
  C16, D1, G1 to G3, H1 to H7, K1 to K7, N1 to N3) and integration notes in `doc/`.
- Full-size RTL with all 20 macros behind wrappers; reference model, protocol models (with the
  region-way protection and a progress assertion) and the self-checking bench, including the
  five-key region case (case6).
- Flow from synthesis to GDS driven by make: scan stitching by place, a clock trunk placed by query
  with unit-gate copies at its taps, chains reordered by clock leaf net, timing on global routes at
  placement and after the tree, three repair rounds on the routed database, each on the previous
  round's extracted layout (cell sizes first, hold last at SS, TT and FF with 30 ps of setup kept, a
  router stopped on a pin without an access point routed again in a new session), extraction, GDS
  and hand-off views (`make views`, committed under `views/`).
- Estimate calibrated against extraction (record "Estimate against extraction").
- Power grid: static drop 2.04% and no DRC marker on the base outline (records "Power grid" and
  "Sixth pass").

## Open

- A repair round can make timing worse: on E23 a slew buffer beside one far load and a hold cell
  66 um from its load took -42.9 ps once routed, and on E26 a hold cell at the `cmd_valid` port put
  147 ps in front of all its loads (-26.8 ps); the next rounds took both back. Nothing in the rounds
  bounds where a new cell lands.
- A clock gate that the repair swaps to SLVT moves its branch early; the clock-tree check lists each
  (row C16) but nothing prevents it. On E28 it lists `_64336_`, whose 31 registers lie 25.2 ps early
  of the register mean at SS. The comment on the buffer hold in `flow/lib.tcl` now says so.
- The final outline's models (E31, both modes), read back with 5 fF on each output and the top's
  `apb_clk` balanced to the block's earliest insertion, miss hold out of the block by 3.8 ps at FF at
  `apb_rdata[26]`; the block's own sign-off, which counts from the mean clock arrival, meets it, and
  the integration notes ask the top for that margin. The base's models meet it by 27.5 ps.
- Release 1.0 is not declared. The final outline has to be built again with the mirroring step
  left out, routed, closed and signed off, its views committed, its figures recorded, and both
  configurations run with `signoff run --release`, followed by one `make signoff` from a clean
  checkout.
- The final outline's layout does not repeat with the detailed placer's mirroring step (record
  "Tenth pass"); without it, its placement and tree stage repeated in two runs, but its routing and
  repair rounds have not yet been run twice.
- Review rows H1 and K1 stay open: a region fill that starts with a way free can still take a way
  that becomes protected before its choice (lost walks, no wrong result).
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
    make report-paths OUTLINE=base # setup of the protection records' paths on the final database
    make bench-protect          # sign-off runs and case7 to case9 with the protection monitor bound into the design
    make bench-protect-fault    # the monitor on three faulty copies of the RTL
    make signoff                # both outlines from a clean checkout, signoff run and the own checks
    make signoff OUTLINES=base  # one outline's steps only (no pin comparison)
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool. At one count, the base outline's global
placement, placement and tree stage repeat their databases exactly, and its routing, every repair
round and final database their DEFs (record "Ninth pass"). The final outline leaves out the
detailed placer's mirroring step, which did not repeat there (record "Tenth pass"). Each stage
saves its database in `build/mtt/OUTLINE/` and reruns only when the contents of its inputs change.
