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

The picture is the routed base outline (run E2, flow of commit e22bfc5) with placement density
under the wiring: the region macros on the west, the page cluster of four column pairs in the centre, the two
payload register files in the south-west corner, and the pending table dense in the south band. The
north strip holds no macro.

**Status: not signed off.** Both outlines have been taken from the RTL through scan stitching, the
clock tree, routing, a repair round on the routed database, GDS and a whole `signoff run` in both
modes. Most checks pass (23 of 28 in each outline), and setup and hold timing, clock skew and slew,
signal slew, static IR drop and DRC on the power straps miss. Every miss stands in `signoff/pending`
with its figure.

## Targets and results

Figures of the final outline come from runs E1 and S2, those of the base outline from E2 and S4, all
on the RTL of commit ce4d274 and the flow of commits 2166728 to e22bfc5 (record "Second full pass").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | bench workload in S2 |
| Hit throughput | 100% | 100 | bench workload in S2 |
| Background scan | at most 1,024 cycles | 1,024 | bench workload in S2 |
| Lookups during a scan | at least 75% | 75 | bench workload in S2 |
| Bench runs | all pass | 16 of 16 items | S2 |
| Coverage | 90% of lines and branches | pass, with two default-arm exclusions | S2 |
| Mutants | 26 of 30, 14 of 20 | pass (survivors listed in the record "Mutants") | S2 |
| Protocol models | no error within 5 minutes | 3.2 M and 8.9 M states, no error | make model, commit 711fc8c |
| Setup at placement, SS, ideal clocks | within 50 ps of zero | +5.7 ps base, +0.6 ps final | P16, P17 |
| Setup, extracted, SS, both modes | no negative slack | -277.1 ps base (419 endpoints); -302.3 ps final (414 endpoints) | S4, S2 |
| Hold, extracted, every corner, both modes | no negative slack | -98.6 ps at SS, -50.9 ps at FF base, worst on scan inputs; -92.3 ps at SS, -42.5 ps at FF final, on input ports | S4, S2 |
| Port register skew | within 50 ps of the mean | 190 ps at SS base; 159 ps at SS final | S4, S2 |
| Equivalence, gate-level runs | pass | pass (24 gate-level runs) | S2, S4 |
| LVS, routing, grid, placement, macros | pass | pass | S2, S4 |
| DRC | no class beyond a stock block's | 86 markers (M6.W.2, V7.M7.EN.1) on power straps, final; 89 markers of the same two rules base | S2, S4 |
| Static IR drop | at most 3% per rail | 20.7% final; 20.5% base | S2, S4 |
| Scan | 16 chains, one on apb_clk, shift through every chain | 15 chains on clk, 1 on apb_clk; shift simulation passes on both final netlists | E1, E2 |
| Pin comparison of the outlines | west, east and south pins unchanged, north pins moved down in order | pass, north pins down by 17.55 um | E1, E2 |
| Four-state reset | no control output unknown | pass on both final netlists | E1, E2 |
| SLVT share | at most 25% of cells | 14.2% final; 13.4% base | E1, E2 |
| Utilization, final outline | 55% | 56.7% final; 51.3% of the base core, just over its range | E1, E2 |
| Standard-cell idle power | at most 15% of full load | 22.9% final (3.61 of 15.77 mW); 22.0% base (3.42 of 15.57 mW) | E1, E2 |
| Macro clock early at FF | at least 40 ps | 17 of 20 macros short, worst -114.7 ps, final; 19 short base | E1, E2 |
| Routing layers | signals M1 to M7, supply on M8 and M9 | as set; routing check passes | S2, S4 |
| Cells | about 50,000 | 47,544 final, 48,569 base (37,747 synthesized, 10,138 flops) | E1, E2 |

Run names refer to the [table of runs](runs/README.rst), which holds the records of the runs that
decided something.

## RTL freeze

The RTL was frozen at commit 374073c. Commit ce4d274 changed it once since, for design review row
C4: the L0 slot register loads on `replay_grant | lookup_ready` and the command register on
`cmd_ready`, so that no input pin reaches a clock gate enable. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message and in the run record that
follows it.

## Outline

The outlines are still the first estimates, 227 x 175 um (base) and 227 x 157.5 um (final). The
routed final outline (E1) holds 56.7% of its core in cells, taps and macros, inside the range of 53 to
57% around the 55% target, so the final outline can stand. The base outline (E2) holds 51.3%, just
over the top of the range that the same cells give its taller core. The outlines are fixed only with the
routed area of a pass that meets timing.

## Closed

- Specification, interface, design review table (rows R1 to R12, m1 to m3, S1 to S5, F1, C1 to C11)
  and integration notes in `doc/`.
- Full-size RTL with all 20 macros behind wrappers, unit clock gates, reset synchronizers and the
  register bank on its own clock; `PENDING_DEPTH` is 48.
- Reference model, protocol models, and the self-checking bench: its runs pass with the four figures
  within their goals; coverage and mutants in CI.
- Flow from synthesis to GDS in both outlines, driven by make: scan stitching by place, clock gates
  copied by location, a clock tree with macro clock taps and chains reordered by clock leaf net,
  routing without overflow or router violation (R4, R5), a repair round on the routed database
  (`make eco`), extraction, GDS and hand-off views (written for the final outline).
- A whole `signoff run` in both modes on both outlines, with the passing checks listed in the record
  "Second full pass", and the own checks (scan shift, four-state reset, SLVT share, utilization,
  clock tree by branch and corner, idle power, pin comparison), each seen to fail on a fault input.

## Open

- Setup timing. Extracted setup misses by about 300 ps on the pending table's one-cycle loop (match,
  allocate and stale-mark into `entry_taken`, `entry_stale`, `entry_valid` and the table's gate
  enables), which met timing with ideal clocks. The clock tree adds about 800 ps of insertion at SS
  with leaf-net mean arrivals spread over about 180 ps, and the response queue's entry gates still see
  the `resp_ready` pin (design review row C7). Balancing the leaf nets (trial T9) narrowed the spread
  without changing total negative slack.
- Hold at the input ports: the flow repairs hold at FF, and sign-off also finds input-port hold misses
  at SS and TT (`fence_ready`, `miss_ready`).
- Clock checks: port register skew (159 ps final and 190 ps base at SS), clock slew at TT on 57 pins, and branch means at SS
  and TT more than 50 ps from the mean register arrival.
- Static IR drop of 17 to 21%: the grid between the cells and the bump sites is far too resistive,
  not only at the macros. Not yet diagnosed.
- DRC markers on the M6 and M7 power straps (M6.W.2, V7.M7.EN.1).
- Idle power at 22.9% of full load: the slot and command registers clock in idle since commit ce4d274
  (design review row C8), the free-running trunk and the leakage of the repair round's lower
  threshold voltages add to it.
- Macro clock pins: taps are kept only where the macro's inputs keep their setup, so most page macros
  stay behind their launching registers (design review row C9).
- The flow's summaries count fillers in the utilization and cell count after routing; the
  utilization check and sign-off leave them out.
- The base outline's repair round (E2) stopped twice on a pin without an access point, and its third
  routing attempt ended at 776 router violations, which the sign-off routing check, run afresh, does
  not find. Its hold got worse (-100.4 ps at FF against -32.8 ps before the round), for a cause not yet
  examined. S3 ran sign-off on the base outline's routing without the round, for comparison.
- The final outline's repair round ran before commit e22bfc5 added its retry on a pin without access;
  that path did not arise there, so a rerun takes the same steps. Its hand-off views were written by
  the view script outside make for the same reason. The base outline's views were not written.
- Two entries that miss on one unchanged page set take the same victim way, so the later fill evicts
  the earlier line and that page misses again. Translations are correct.
- The register bank ignores requests for 48 core cycles after a core reset, which assumes an
  `apb_clk` of at least 60 MHz (the integration notes give the access time).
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
    make gds OUTLINE=final      # on through the clock tree, routing, the repair round, the final database and GDS
    make views OUTLINE=base     # hand-off views: Liberty at SS, TT and FF, LEF, netlist, SDC, SPEF, GDS, pins
    make signoff                # both outlines from a clean checkout, signoff run and the own checks
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool, so that runs repeat exactly. Each stage
saves its database in `build/mtt/OUTLINE/` and reruns only when the contents of its inputs change.
