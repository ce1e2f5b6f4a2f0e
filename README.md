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
north strip holds no macro. The second picture is the final outline (run E42), 18.36 um shorter, with
the region and page macros raised by 12.96 um and the response queue in the south-east.

**Status: the RTL was repaired after both outlines had been signed off, neither outline is signed
off with the repaired RTL yet, and release 1.0 is not declared.** Five faults found at the ports
(colliding keys of one set starving, stale fills written or not counted, the response queue's spare
entry taken at full rate, a lone hit taking 10 cycles from the request port, one counter outside the
clock gates) were repaired in the RTL (record "Eleventh pass", design review rows P1 to P6, W1 to W3
and C17), and the function sign-off of the repaired RTL passes in CI. Both outlines are being laid
out again from a clean clone of commit 71db12d, whose RTL and flow equal those of the current commit.
The figures below are those of the layouts signed off with the RTL of commit 7067634 (E35 and E42,
record "Tenth pass") until the new layouts are signed off, and the committed views under `views/`
are of those layouts.

The base outline of the repaired RTL (E45, clean clone of commit 71db12d: setup +10.4 ps, hold
+8.3/+11.5/+8.1 ps at SS/TT/FF extracted, no router violation) ends in SIGNOFF FAIL in S27 only on
`record`, since its figures differ from those recorded for E35, and its idle standard-cell power is
15.6% of full load (2.381 of 15.258 mW) against 15%, a miss listed in `signoff/pending`, caused by the
L0 slot register clocked in idle again for the 9-cycle hit latency (row C17). With the leakage stage
of review row C18 the base outline (E50, from E45) is signed off: SIGNOFF PASS in S30 (`signoff run
--record` with the lock compared), idle power 14.4% (2.148 of 14.932 mW) and every own check passing
in S29, its views committed under `views/base` (record "Twelfth pass"). The final outline is being
laid out through the same stage.

## Targets and results

The layout figures in this table are of the RTL of commit 7067634. On the repaired RTL, CI (commit
2b8991e) measures the same hit latency, throughput and scan figures, the hit latency now counted from
the first edge at which the request is valid, 16 of 16 bench items, 100% of lines and 99.6% of
branches covered, and 26 of 30 general and 20 of 20 control mutants caught (record "Eleventh pass").
Base-outline figures come from E35, the release build's rebuild of E28 with the same summaries,
views and figures, and its sign-off S19 and S20 (record "Tenth pass"), at commit a468cca. Final-outline figures
come from E42 and its sign-off S22 (record "Tenth pass"), built from E35 in the same clone with the
flow of commit 75802cf and signed off at commit e53c377.

| Target | Limit | Base outline (E35 = E28, S19/S20) | Final outline (E42, S22) |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | 9 |
| Hit throughput | 100% | 100 | 100 |
| Background scan | at most 1,024 cycles | 1,024 | 1,024 |
| Lookups during a scan | at least 75% | 75 | 75 |
| Bench runs | all pass | 16 of 16 items, with the case6 run | 16 of 16 items |
| Directed runs case7 to case9 with the protection monitor (rows F2, F3) | pass | pass (`make bench-protect`, RTL) | pass (same RTL) |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches |
| Mutants | 85% general, 70% control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Setup at placement, SS, ideal clocks | within 50 ps of zero | +7.0 ps (P24) | +0.1 ps (P28) |
| Setup, extracted, SS, both modes | no negative slack | +7.9 ps | +10.3 ps |
| Hold, extracted, every corner, both modes | no negative slack | +9.6 ps at SS, +14.9 at TT, +8.1 at FF | +10.4 ps at SS, +15.7 at TT, +8.1 at FF |
| Port register skew | within 50 ps of the mean | 45.5 ps at SS (late side), 37.5 at TT, 32.8 at FF | 42.7 ps at SS (late side), 35.5 at TT, 31.5 at FF |
| Clock slew at TT | at most 60 ps | 49.9 ps | 44.8 ps |
| Signal slew | at most 320 ps | pass | pass |
| Clock insertion at SS | about 400 ps | 438 ps (mean over registers) | 482 ps (mean over registers) |
| Equivalence, gate-level runs | pass | pass (24 gate-level runs) | pass (24 gate-level runs) |
| LVS, routing, grid, placement, macros | pass | pass | pass |
| DRC | no class beyond a stock block's | pass | pass |
| Static IR drop | at most 3% per rail | 2.04% (VDD), 1.88% (VSS) | 2.24% (VDD), 2.18% (VSS) |
| Scan | 16 chains, one on apb_clk, shift through every chain | pass | pass |
| Four-state reset | no control output unknown | pass | pass |
| SLVT share | at most 25% of cells | 6.4% | 6.8% |
| Utilization | 55% in the final outline | 51.1% (reported only) | 56.7%, inside the check's 53 to 57% |
| Die area | at most 42,450 um2 base, 38,200 um2 final | 42,348 um2 | 38,101 um2 |
| Standard-cell idle power | at most 15% of full load | 14.1% (2.276 of 16.088 mW) | 14.3% (2.157 of 15.094 mW) |
| Macros settled: input hold at FF, input and output setup at SS | no negative slack | 49.9, 23.7 and 543.5 ps | 44.1, 13.8 and 462.6 ps |
| Clock branches | within 50 ps of the mean | within 18.9 ps at every corner | within 27.4 ps at every corner |
| Protection records' paths, extracted, SS (`make report-paths`) | no negative slack | gates +40.0 ps, registers +102.3 ps, L0 plan +212.1 ps | gates +13.4 ps, registers +25.6 ps, L0 plan +215.4 ps |
| Logic and pin order held against the base (`[frozen]`) | pass | - | pass (against E35, no change) |
| Pin comparison of the outlines | kept edges unchanged, north pins in order | - | pass (E35 with E42) |
| Cells | about 50,000 | 50,541 (38,659 synthesized, 10,436 flops) | 50,028 |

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
it. The
repairs of the eleventh pass change the region-fill rule (rows P1, P2 and P6: a held fill waits for a
way seen free of protection and parks, so that fills of other sets go ahead, commits e62cd32, 82d2966,
2823267 and dd64b25), the stale fills (rows W1 to W3: a page fill whose slot is rewritten before its
write is dropped, and every stale drop is counted, commits a7f3a7f and 8014317), the accept stage
(row C17 and the reservation room: commit a15cf2d) and the counters' clock-gate map (commit a15cf2d).
The repaired RTL synthesizes to 10,585 flops and 39,581 cells, against 10,436 and 38,659.

## Outline

The cores are 227 x 178.74 um (base, 662 rows) and 227 x 160.38 um (final, 594 rows), for dies of
42,348 and 38,101 um2 (the final by its outline settings) inside the locked die-area goals, the final die 10.0% shorter. The final
outline holds 56.7% of its core on E42; 55% would need a die over the locked goal, so the final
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
- Final outline, release build (E42): built from E35's final database without the detailed
  placer's mirroring step and with the clock-leaf stage, it passes sign-off (S22, 30 checks, S24 with
  the lock compared and its figures recorded): frozen logic and pin order against E35 with no change,
  the committed views equal to those rebuilt, and every own check (utilization 56.7%, idle power
  14.3%, SLVT 6.8%, clock branches, macros, scan shift, four-state reset). Its views are committed
  under `views/final`, with the north-pin record.
- Late port registers in the final outline: the tree stage split the fill port's leaf gate into copies
  whose groups spread up to 80 um, which put 30 fill port registers 50 to 67 ps after the register
  mean on E39 (S21 had failed on one of them on E38). A scripted stage after the first repair round
  (`flow/eco_leaves.tcl`) moves each port register over 40 ps late to the nearest earlier leaf of
  another copy of its own gate; E42 reads 42.7 ps at SS (record "Tenth pass").
- Builds repeat: scan stitching had removed its tie cells in an order that followed memory
  addresses, which changed the ids that later stages reuse. Global placement, placement and the tree
  stage now write byte-identical databases at 8 threads, run twice side by side and in a clean clone,
  and the clean clone's routing and first repair round wrote the same DEFs (record "Sixth pass").
  The eighth pass's clean build placed the base to a DEF byte-identical to the seventh pass's P22,
  and the ninth pass's clean build rebuilt E28 with identical DEFs at every stage (record
  "Ninth pass"). Without the mirroring step the final outline's placement and tree stage wrote
  identical databases in three runs, at 4 and 8 threads (record "Tenth pass").
- Review rows F2 and F3 (region-way protection) and G1 fixed in the RTL, with two design reviews of
  the change (rows F3, H1 to H7, K1 to K7), the directed runs `case7` to `case9` and a protection
  monitor bound into the design (`make bench-protect`, seen to fail on three faulty copies of the RTL
  by `make bench-protect-fault`). Rows H7 and K6 measured on E20 (`make report-paths`).
- Specification, interface, design review table (rows R1 to R12, m1 to m3, S1 to S6, F1 to F3, C1 to
  C17, D1, G1 to G3, H1 to H7, K1 to K7, N1 to N3, P1 to P6, W1 to W3) and integration notes in `doc/`.
- Faults found at the ports and repaired (record "Eleventh pass"): colliding keys of one set starving
  (row P1, run `collide_sustained`), region fills of other sets dropped behind a waiting fill (P2,
  `cross_set`), a stale waiting fill held to its limit (P6), stale region fills not counted and stale
  page fills written (W1 to W3 and K1, `stale_counts`), one cycle of `resp_ready` low costing an
  acceptance cycle (`resp_dip`), a lone hit taking 10 cycles from the port (C17, `lone_hits`), and the
  STALE_FILLS counter outside the clock gates (`make check-counter-gates`). Each run fails on the RTL
  of commit 7067634 and passes on the repaired RTL; rows H1 and K1 are closed with them.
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
- The final outline's models (E42, both modes), read back with 5 fF on each output and the top's
  `apb_clk` balanced to the block's earliest insertion, miss hold out of the block by 4.1 ps at FF at
  `apb_rdata[26]` (E31's did by 3.8 ps); the block's own sign-off, which counts from the reference
  register's clock arrival, meets it, and the integration notes ask the top for that margin. The
  base's models meet it by 27.5 ps.
- Release 1.0 is not declared: the build of E35 and E42 ran in several make commands across commits
  a468cca to e53c377, so one `make signoff` from a clean checkout of the final commit is still to
  run, and the README's figures are then to be checked against it.
- The final outline's routing and repair rounds have not been run twice from one tree database, so
  their repeatability without the mirroring step is not shown. Its placement and tree stage repeated.
- The tree stage splits a leaf gate by spread only into groups of at least eight registers, so a
  gate with few, scattered registers keeps a wide tree. The final outline corrects its port registers
  after the first round (above); the base outline, whose port registers read 45.5 ps at SS, keeps the
  tree stage's groups.
- Sign-off's equivalence check, on both outlines, notes that 2 of its 33,589 compare points
  (`u_pending.u_fill.data_parity`, `u_pipe.translate_data[62]`) rest on 20,000 random cycles rather
  than a proof.
- Review row P5 stays open: with two region sets contended at once, the fill port drops the region
  fills of every other set while the held fill waits on protection beside the parked one, for up to
  1,023 cycles (a scratch run of the review: 16 of 24 uncontended keys walked their region 2 to 7
  times, the worst lookup 5,025 cycles). No project run covers it.
- No bound on the walks of keys that collide in one set is proved. `collide_sustained` measures every
  key completing, the longest lookup 3,217 cycles with a 600-cycle walker, and the message model
  checks progress at four keys of one set with one lookup each. A replayed lookup that finds all 48
  pending entries in use protects nothing, so a held fill can take its way (found by the message
  model, no bench run).
- The bench's walker judges a region miss after a taken region fill from the ports alone: while an
  earlier region fill may still be held it cannot tell a legal drop from a lost fill, which leaves
  86 to 91% of the region fills of `random_mix` unchecked by that rule. The protection monitor inside
  the design judges every drop.
- After one absorbed cycle of `resp_ready` low under full-rate input, responses stay one cycle behind
  until the input pauses, so those hits take 10 cycles; the interface states the 9-cycle bound for
  `resp_ready` held high since the response queue was last empty. Slots given to scans, fills,
  commands and replay starts hold `lookup_ready` low, so a hit that meets one waits at the port.
- Two entries that miss on one unchanged page set take the same victim way, so the later fill evicts
  the earlier line and that page misses again. Translations are correct.
- The register bank ignores requests for 48 core cycles after a core reset, which assumes an
  `apb_clk` of at least 60 MHz (the integration notes give the access time).
- The clock-leaf stage repeats the repair round's loading steps and the clock-tree report's choice of
  port registers.
- The placement stage's congestion estimate stops with the global router's GRT-0228 (an edge usage
  that wraps below zero at an edge of capacity 1) on the base placement of this pass at 8 threads; the
  stage writes that the estimate was not made and leaves out its timing on global routes. The tree
  and routing stages' global routes ran through.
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
    make gds OUTLINE=final      # on through the clock tree, routing, the repair rounds (with the clock-leaf stage in the final outline), the final database and GDS
    make views OUTLINE=base     # hand-off views: Liberty by mode at SS, TT and FF, LEF, netlist, SDC, SPEF, GDS, pins
    make read-back OUTLINE=base # time the block from its LEF and Liberty in a wrapper, read the GDS
    make correlate OUTLINE=base # estimate against extraction on the routed layout before the repair rounds
    make report-paths OUTLINE=base # setup of the protection records' paths on the final database
    make bench-protect          # sign-off runs and the directed runs (case7 to case9, collide_sustained, cross_set, stale_counts, resp_dip, lone_hits) with the protection monitor bound into the design
    make bench-protect-fault    # the monitor on three faulty copies of the RTL
    make check-counter-gates    # every flop of the register bank's counters behind a clock gate (and -fault)
    make signoff                # both outlines from a clean checkout, signoff run and the own checks
    make signoff OUTLINES=base  # one outline's steps only (no pin comparison)
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool. At one count, the base outline's global
placement, placement and tree stage repeat their databases exactly, and its routing, every repair
round and final database their DEFs (record "Ninth pass"). The final outline leaves out the
detailed placer's mirroring step, which did not repeat there; its placement and tree stage then
repeat their databases (record "Tenth pass"). Each stage
saves its database in `build/mtt/OUTLINE/` and reruns only when the contents of its inputs change.
