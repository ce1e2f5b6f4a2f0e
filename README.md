# provins-mtt

`mtt` is the receive-side memory translation cache of a storage-target RDMA adapter. It translates
each incoming RDMA write (key, offset, length, tag) into a physical address or a fault at one
translation per cycle of a 1.0 GHz core clock, and applies host reregister and invalidate commands
with a fence that completes once no older lookup can still deliver the old translation. It is one
flat ASAP7 block with 20 SRAM macros: a region cache of 2 ways by 256 sets, a page cache of 8 ways by
256 sets, and a pending table of 48 misses with its payload in two register files. The design is
described in the [mtt specification](doc/specification.rst), its ports and registers in the
[mtt interface](doc/interface.rst) document.

![Placed base outline, 227 x 175 um core](doc/images/mtt_place_base.png)

The picture is the base outline after placement (run P8, commit 38f096f): region macros on the west,
the page cluster of four column pairs in the centre, the payload register files in the south band.

**Status: not signed off.** The design has been taken to a placed database in both outlines. Clock
tree, routing, GDS and the full sign-off run have not been run yet, and placed timing misses its
target.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | bench workload, commit 38f096f |
| Hit throughput | 100% | 100 | bench workload, commit 38f096f |
| Background scan | at most 1,024 cycles | 1,024 | bench workload, commit 38f096f |
| Lookups during a scan | at least 75% | 75 | bench workload, commit 38f096f |
| Bench runs | all pass | 12 of 12 | signoff bench, commit 38f096f |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | CI run P8, commit 38f096f |
| Protocol models | no error within 5 minutes | 3.2 M and 8.9 M states, no error | make model, commit 711fc8c |
| Setup at placement, SS, func | within 50 ps of zero | -63.2 ps base, -77.9 ps final (-49.6 ps base at 3f1d4e3) | P8, P9 (P5) |
| Setup and hold at SS and FF, both modes, extracted | no negative slack | not run | |
| SLVT share | at most 25% of cells | 8.1% placed, 16.3% synthesized | P8 |
| Utilization, final outline | 55% | 54.7% | P9 |
| Cells | about 50,000 | 50,919 placed (about 10,200 of them scan tie cells), 37,781 synthesized, 10,138 flops | P8 |
| Routing layers | signals M1 to M7, supply on M8 and M9 | M1 to M7 set; not routed yet | check-floorplan |
| Standard-cell idle power | at most 15% of full load | not measured | |
| Static IR drop | at most 3% per rail | not run | |
| Coverage, gate-level runs, equivalence, crossings, DRC, LVS | sign-off | not run | |

Run names refer to the [table of runs](runs/README.rst), which holds the table of runs and the records
of the runs that decided something.

## Closed

- Specification, interface, design review table and integration notes in `doc/`.
- Full-size RTL with all 20 macros behind wrappers, unit clock gates, reset synchronizers and the
  register bank on its own clock. `PENDING_DEPTH` is 48.
- Reference model (`model/mtt_model.py`) and the self-checking bench (`tb/`), twelve runs, all passing
  with the four figures within their goals. Mutants pass both draws.
- Protocol models of the messages and of the pipeline (`model/`), run by `make model` outside CI.
  They were written alongside the RTL rather than before it. The message model found that a dead
  pair could outlive a generation wrap, and the RTL and the interface document now follow its fix
  (design review row F1).
- Constraints for `func` and `shift` (`constraints/`), synthesis with scan flops and clock gates, the
  floorplan, pins, power grid and placement for both outlines, and the record of north-pin moves.
- CI: the function checks with mutants, the flow through placement, the early sign-off run on the
  placed database and the floorplan check with its fault input.

## Open

- Placed timing misses the 50 ps target at the current commit (base -63.2 ps, final -77.9 ps). One
  run of an earlier commit reached -49.6 ps, but the worst slack moves by about 30 ps between small
  netlist changes, and the pending table now leads. The causes and the planned fixes are in the record
  "Placement".
- `PENDING_DEPTH` stays at 48 until the pending-table loop closes. Without the scan tie cells that
  stitching removes, the placed design is near 41,000 cells.
- Scan stitching, clock tree, routing, GDS, the full `signoff run` in both modes, the own checks for
  scan shift, four-state reset, SLVT share, idle power, utilization and clock skew, and the hand-off
  views have not been built yet. RTL freeze has not been declared.
- Two entries that miss on one unchanged page set take the same victim way, so the later fill evicts
  the earlier line and that page misses again. Translations are correct.
- Mutant survivors with no effect at the ports are listed in the record "Mutants".
- The protocol model's counterexample (design review row F1) has no bench run yet: it needs 256
  increments of one slot within one background pass.
- The register bank ignores requests for 48 core cycles after a core reset, which assumes an
  `apb_clk` of at least 60 MHz (the integration notes give the access time).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with the OpenROAD flow scripts' ASAP7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Python 3.11, and ImageMagick for the README picture. `make model` runs the
protocol models with Rumur (Debian package `rumur`), outside CI.

## Use

    make ci                     # the test command, as .ci/run calls it
    make place OUTLINE=base     # synthesis, floorplan and placement; OUTLINE=final for the shorter outline
    make all                    # both outlines through placement
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool, so that runs repeat exactly.
