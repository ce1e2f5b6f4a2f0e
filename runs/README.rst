mtt runs
========

Each row is one run that decided something. Slack is the worst setup slack at the SS corner in
``func`` with 5% derates and 30 ps of uncertainty, as the stage reports it: with ideal clocks up to
placement and with the tree's propagated clocks from the clock-tree stage on. Hold is the worst hold
slack at FF. Overflow is that of the stage's global routing estimate. Area is the core
area of the outline. Cells exclude taps and macros. A dash marks a figure that the run did not make.

.. list-table::
   :header-rows: 1
   :widths: 8 18 11 9 9 7 8 6 9 9 6

   * - Run
     - What
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - P1
     - First placement on the full RTL, base
     - placement
     - -104.2
     - -4,236
     - not run
     - 0
     - not run
     - 39,725
     - n/a
     - placement
   * - P2
     - Placement on the RTL that passes the bench, base
     - placement
     - -70.5
     - -1,350
     - not run
     - 0
     - not run
     - 39,725
     - 51,241
     - placement
   * - P3
     - The same RTL, final outline
     - placement
     - -77.6
     - -3,054
     - not run
     - 0
     - not run
     - 35,753
     - 51,064
     - placement
   * - P4
     - CI run from a clean clone, base
     - placement
     - -70.5
     - -1,350
     - not run
     - 0
     - not run
     - 39,725
     - 51,241
     - placement
   * - P5
     - Registered stale check in the sequencer, base
     - placement
     - -49.6
     - -2,054
     - not run
     - 0
     - not run
     - 39,725
     - 50,575
     - placement
   * - P6
     - Dead pairs removed at a wrap, CI run from a clean clone, base
     - placement
     - -80.4
     - -874
     - not run
     - 0
     - not run
     - 39,725
     - 50,911
     - placement
   * - P7
     - The same RTL, final outline
     - placement
     - -75.8
     - -4,044
     - not run
     - 0
     - not run
     - 35,753
     - 50,696
     - placement
   * - P8
     - Registered reservation returns, CI run from a clean clone, base
     - placement
     - -63.2
     - -3,029
     - not run
     - 0
     - not run
     - 39,725
     - 50,919
     - placement
   * - P9
     - The same RTL, final outline
     - placement
     - -77.9
     - -4,827
     - not run
     - 0
     - not run
     - 35,753
     - 50,883
     - placement
   * - P10
     - Setup repair added to placement, RTL of c778527, base
     - placement
     - +9.5
     - 0
     - not run
     - 0
     - not run
     - 39,725
     - 50,920
     - placement
   * - T1
     - First clock tree on P10, gates as planned
     - clock tree, no repair
     - -382.9
     - n/a
     - n/a
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T2
     - T1 with wide leaf gates copied
     - clock tree, no repair
     - -685.4
     - -134,888
     - n/a
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T3
     - Leaf gates moved ahead of their unit gates
     - clock tree, no repair
     - -462.1
     - -69,703
     - n/a
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T4
     - T3 with macro clock pins joined after the tree
     - clock tree, no repair
     - -425.3
     - -64,060
     - n/a
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T5
     - T3 and T4 with copies of gates over 32 registers
     - clock tree, repair stopped
     - -350.2 (-147.1 repaired)
     - -63,476
     - -307.4
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T6
     - T5 with balanced levels
     - clock tree, no repair
     - -356.3
     - -65,166
     - n/a
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T7
     - T5 with the unit gates beside the clock pin
     - clock tree, no repair
     - -366.1
     - -62,605
     - n/a
     - -
     - -
     - 39,725
     - -
     - clock_tree
   * - T8
     - Unit gates copied by location, leaf gates kept behind them, on P14
     - clock tree, no repair
     - -274.7
     - -59,806
     - -308.0
     - -
     - -
     - 39,725
     - n/a
     - clock_tree
   * - P11
     - RTL of 374073c, base
     - placement
     - -0.1
     - -0.1
     - not run
     - 0
     - not run
     - 39,725
     - 51,994
     - first_pass
   * - P12
     - The same RTL, final outline
     - placement
     - +0.5
     - 0
     - not run
     - 0
     - not run
     - 35,753
     - n/a
     - first_pass
   * - C1
     - Clock tree on P11
     - clock tree
     - -262.9
     - -46,484
     - +9.7
     - -
     - -
     - 39,725
     - 57,437
     - first_pass
   * - C2
     - Clock tree on P12
     - clock tree
     - -258.1
     - -44,363
     - +7.7
     - -
     - -
     - 35,753
     - n/a
     - first_pass
   * - P13
     - Scan chains stitched, test inputs free, base
     - placement
     - -5.4
     - -16.7
     - not run
     - 0
     - not run
     - 39,725
     - n/a
     - first_pass
   * - P14
     - Stitching in its own stage, test inputs' setup false, base
     - placement
     - +8.5
     - 0
     - not run
     - 0
     - not run
     - 39,725
     - 42,074
     - first_pass
   * - P15
     - The same, final outline
     - placement
     - +7.1
     - 0
     - not run
     - 1
     - not run
     - 35,753
     - 42,053
     - first_pass
   * - C3
     - Clock tree on P14
     - clock tree
     - -235.6
     - -36,285
     - +7.4
     - -
     - -
     - 39,725
     - 50,553
     - first_pass
   * - C4
     - Clock tree on P15
     - clock tree
     - -275.6
     - -41,562
     - +7.0
     - -
     - -
     - 35,753
     - 51,037
     - first_pass
   * - R1
     - Routing of C3, global routing only
     - global route
     - -819.2 (global-route estimate)
     - n/a
     - +7.4 (C3)
     - 5,102
     - n/a
     - 39,725
     - n/a
     - first_pass
   * - R2
     - Routing of C4, global routing only
     - global route
     - -1,102.9 (global-route estimate)
     - n/a
     - +7.0 (C4)
     - n/a
     - n/a
     - 35,753
     - n/a
     - first_pass
   * - P16
     - RTL of ce4d274, regfiles in the south-west corner, base
     - placement
     - +5.7
     - 0
     - not run
     - 0
     - not run
     - 39,725
     - 40,323
     - second_pass
   * - P17
     - The same, final outline
     - placement
     - +0.6
     - 0
     - not run
     - 0
     - not run
     - 35,753
     - n/a
     - second_pass
   * - C5
     - Clock tree on P16: macro taps on the bare tree, chains by leaf net
     - clock tree
     - -106.4
     - -7,062
     - -150.6
     - -
     - -
     - 39,725
     - 48,082
     - second_pass
   * - C6
     - The same on P17
     - clock tree
     - -202.2
     - -32,693
     - -2.4
     - -
     - -
     - 35,753
     - 48,039
     - second_pass
   * - T9
     - Leaf nets balanced to a target arrival, on the bare tree of C5
     - clock tree, no repair
     - -274.4 (SS alone)
     - -69,281
     - -
     - -
     - -
     - 39,725
     - n/a
     - second_pass
   * - R3
     - Routing of C6
     - detailed route
     - -392.3 (global-route estimate)
     - -179,376
     - -69.3 (global-route estimate)
     - 0
     - 0 (router)
     - 35,753
     - n/a
     - second_pass
   * - C7
     - Clock tree on P16 after review rows C9 to C11
     - clock tree
     - -106.9
     - -6,848
     - -0.6
     - -
     - -
     - 39,725
     - 48,135
     - second_pass
   * - C8
     - The same on P17
     - clock tree
     - -200.2
     - -24,148
     - -2.4
     - -
     - -
     - 35,753
     - 47,228
     - second_pass
   * - R4
     - Routing of C8
     - detailed route
     - -344.8 (global-route estimate)
     - -98,513
     - -37.0 (global-route estimate)
     - 0
     - 0 (router)
     - 35,753
     - n/a
     - second_pass
   * - R5
     - Routing of C7
     - detailed route
     - -311.3 (global-route estimate)
     - -100,006
     - -30.2 (global-route estimate)
     - 0
     - 0 (router)
     - 39,725
     - n/a
     - second_pass
   * - E1
     - Repair round on R4, extracted
     - final database
     - -302.3
     - -50,711
     - -25.1
     - -
     - 0 (router)
     - 35,753
     - 47,544
     - second_pass
   * - S2
     - signoff run of E1, final outline
     - sign-off
     - -302.3 (signoff, SS)
     - 414 endpoints
     - -92.3 (signoff, SS), -42.5 (FF)
     - -
     - 86 (drc)
     - 35,735
     - n/a
     - second_pass
   * - E2
     - Repair round on R5, extracted
     - final database
     - -277.1
     - -37,101
     - -100.4
     - -
     - 776 (router), 0 (signoff)
     - 39,725
     - 48,569
     - second_pass
   * - S3
     - signoff run of R5 without the repair round, base
     - sign-off
     - -373.0 (signoff, SS)
     - 886 endpoints
     - -42.7 (signoff, SS), -32.8 (FF)
     - -
     - 89 (drc)
     - 39,725
     - n/a
     - second_pass
   * - S4
     - signoff run of E2, base
     - sign-off
     - -277.1 (signoff, SS)
     - 419 endpoints
     - -98.6 (signoff, SS), -50.9 (FF)
     - -
     - 89 (drc)
     - 39,725
     - n/a
     - second_pass
   * - T10
     - Clock trunk, bare tree on P16, M5 clock estimate
     - clock tree (bare)
     - -213.2
     - -93,474
     - -307.4 (FF)
     - -
     - -
     - 39,725
     - -
     - third_pass
   * - T11
     - Clock trunk with leaf balance, bare tree on P16
     - clock tree (bare)
     - -237.9
     - -83,087
     - -317.7 (SS)
     - -
     - -
     - 39,725
     - -
     - third_pass
   * - P18
     - Placement of commit d93f4d6 (new grid, calibrated estimate), base
     - placement
     - +10.5 (+7.3 on global routes)
     - 0
     - -
     - 0
     - -
     - 39,725
     - 40,852
     - third_pass
   * - C9
     - Clock trunk and repair on P18, base
     - clock tree
     - +9.6 (-60.6 on global routes)
     - 0 (-1,205)
     - +7.6 (FF), +10.9 (SS)
     - -
     - -
     - 39,725
     - 47,861
     - third_pass
   * - R6
     - Routing of C9
     - routing
     - -117.9 (global routes)
     - -922
     - -49.1 (SS)
     - 0
     - 0 router
     - 39,725
     - -
     - third_pass
   * - E3
     - Repair round on R6, extracted
     - repair round
     - -95.6
     - -1,164
     - -22.8 (SS), -12.3 (FF)
     - -
     - 0 router
     - 39,725
     - 48,090
     - third_pass
   * - S5
     - signoff run of E3, base
     - sign-off
     - -95.6 (signoff, SS)
     - 61 endpoints
     - -22.8 (SS), -12.3 (FF)
     - -
     - 0 (drc)
     - 39,725
     - n/a
     - third_pass
   * - R7
     - Routing of C9 with repair on global routes
     - routing
     - -11.0 (global routes, after repair)
     - -73
     - -14.0 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - third_pass
   * - E4
     - Repair round on R7, extracted
     - repair round
     - -127.6
     - -913
     - -15.2 (SS), -15.9 (FF)
     - -
     - 3 router
     - 39,725
     - 48,674
     - third_pass
   * - S6
     - signoff run of E4, base
     - sign-off
     - -95.2 (signoff, SS)
     - 35 endpoints
     - -15.3 (SS), -15.9 (FF)
     - -
     - 0 (drc)
     - 39,725
     - n/a
     - third_pass
   * - P19
     - Final outline placed from E4's netlist
     - placement
     - +12.1
     - 0
     - -
     - 4
     - -
     - 35,753
     - 40,528
     - fourth_pass
   * - C10
     - Clock tree of P19
     - clock tree
     - -10.7 (estimate), -226.1 (global routes)
     - -18
     - -0.3 (FF, estimate)
     - -
     - -
     - 35,753
     - 47,792
     - fourth_pass
   * - R8
     - Routing of C10, stopped by its incremental global route (GRT-0232)
     - routing
     - failed
     - -
     - -
     - 8
     - -
     - 35,753
     - -
     - fourth_pass
   * - E5
     - First repair round on R7, trunk without parasitics in the round
     - repair round
     - not extracted
     - -
     - -
     - -
     - 0 router
     - 39,725
     - -
     - fourth_pass
   * - E6
     - Second repair round on E5, the same
     - repair round
     - -19.0
     - -60
     - -1.3 (SS), -3.9 (TT), -15.9 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fourth_pass
   * - E7
     - First repair round on R7 with the trunk's parasitics, trunk split
     - repair round
     - -123.1
     - -6,170
     - -6.8 (SS), -1.2 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fourth_pass
   * - E8
     - First repair round on R7 (make eco)
     - repair round
     - 0.0
     - 0
     - -3.1 (SS), -1.3 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fourth_pass
   * - E9
     - Second repair round (make eco2)
     - repair round
     - +12.0
     - 0
     - +10.5 (SS), +8.0 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fourth_pass
   * - E10
     - Third repair round (make eco3), nothing to repair
     - repair round
     - +12.0
     - 0
     - +10.5 (SS), +8.0 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fourth_pass
   * - S7
     - signoff run of E10, base, with stale pending rows
     - sign-off
     - +12.0 (signoff, SS)
     - 0
     - +10.5 (SS), +8.0 (FF)
     - -
     - 0 (drc)
     - 39,725
     - 48,778
     - fourth_pass
   * - S8
     - signoff run of E10, base: SIGNOFF PASS
     - sign-off
     - +12.0 (signoff, SS)
     - 0
     - +10.5 (SS), +8.0 (FF)
     - -
     - 0 (drc)
     - 39,725
     - 48,778
     - fourth_pass
   * - P20
     - Final outline placed from E10's netlist
     - placement
     - +14.8
     - 0
     - -
     - 0
     - -
     - 35,753
     - -
     - fourth_pass
   * - C11
     - Clock tree of P20
     - clock tree
     - +10.0 (estimate), -143.6 (global routes)
     - 0
     - -
     - -
     - -
     - 35,753
     - 47,683
     - fourth_pass
   * - R9
     - Routing of C11, repair on global routes, extracted
     - routing
     - -144.1
     - -7,629
     - -28.1 (FF)
     - -
     - 0 router
     - 35,753
     - -
     - fourth_pass
   * - E11
     - First repair round of R9, final; router stopped (DRT-1231) and routed again in the same session
     - repair
     - -
     - -
     - -
     - -
     - 8,141 router
     - 35,753
     - -
     - fifth_pass
   * - E12
     - The same round, routed again in a new session
     - repair
     - -26.7
     - -72
     - -35.4 (FF)
     - -
     - 0 router
     - 35,753
     - -
     - fifth_pass
   * - E13
     - Second repair round, final
     - repair
     - -29.2
     - -40
     - +3.5 (FF)
     - -
     - 0 router
     - 35,753
     - -
     - fifth_pass
   * - E14
     - Third repair round, final
     - repair
     - -29.8
     - -31
     - -4.6 (FF)
     - -
     - 0 router
     - 35,753
     - 48,723
     - fifth_pass
   * - S9
     - signoff run of E14, final: 23 checks pass; slack and clocks open
     - sign-off
     - -29.8 (signoff, SS)
     - -31
     - -4.6 (FF)
     - -
     - 0 (drc)
     - 35,753
     - 48,723
     - fifth_pass
   * - P21
     - Base placement on a clean clone (commit 10df4ec)
     - placement
     - +10.5
     - 0
     - -
     - 0
     - -
     - 39,725
     - -
     - fifth_pass
   * - C12
     - Clock tree of P21
     - clock tree
     - +10.9 (estimate), -98.2 (global routes)
     - 0
     - +7.5 (FF)
     - -
     - -
     - 39,725
     - -
     - fifth_pass
   * - R10
     - Routing of C12, extracted
     - routing
     - -54.5
     - -557
     - -20.8 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fifth_pass
   * - E15
     - First repair round of R10, clean clone
     - repair
     - -7.5
     - -15
     - -6.8 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fifth_pass
   * - E16
     - Second repair round, clean clone
     - repair
     - +10.0
     - 0
     - +4.2 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fifth_pass
   * - E17
     - Third repair round, clean clone
     - repair
     - +10.0
     - 0
     - +8.0 (FF)
     - -
     - 0 router
     - 39,725
     - -
     - fifth_pass
   * - S10
     - signoff run of E17 in make signoff on the clean clone: 28 checks pass, rebuilt fails
     - sign-off
     - +10.0 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 39,725
     - 48,570
     - fifth_pass
   * - P22
     - Base placement on the RTL with protection records, 662-row core
     - placement
     - +7.0
     - 0
     - -
     - 0
     - -
     - 40,574
     - 42,019
     - sixth_pass
   * - C13
     - Clock tree of P22
     - clock tree
     - -19.1 (estimate), -98.6 (global routes)
     - -21
     - -154.8 (FF)
     - -
     - -
     - 40,574
     - 49,613
     - sixth_pass
   * - R11
     - Routing of C13, repair on global routes, extracted
     - routing
     - -68.0
     - -775
     - -20.1 (FF)
     - 21
     - 0 router
     - 40,574
     - -
     - sixth_pass
   * - E18
     - First repair round of R11, base
     - repair round
     - +0.6
     - 0
     - +5.1 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - sixth_pass
   * - E19
     - Second repair round, base (after the fix of the clock buffer split)
     - repair round
     - +10.4
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - sixth_pass
   * - E20
     - Third repair round, base
     - repair round
     - +10.4
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - sixth_pass
   * - S11
     - signoff run of E20, base: 28 checks pass, clocks fails (port register skew 55.7 ps)
     - sign-off
     - +10.4 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,515
     - sixth_pass
   * - C14
     - Clock tree of P22 with the balance delays behind the gates
     - clock tree
     - +2.1 (estimate), -77.7 (global routes)
     - -1,812
     - -154.8 (FF)
     - -
     - -
     - 40,574
     - 49,697
     - seventh_pass
   * - R12
     - Routing of C14, repair on global routes, extracted
     - routing
     - -35.1
     - -569
     - -18.1 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - seventh_pass
   * - E21
     - First repair round of R12, base: 24 balance delays taken out
     - repair round
     - +0.5
     - 0
     - +5.5 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - seventh_pass
   * - E22
     - Second repair round of E21 with three more delays taken out; stopped in its third round, not used
     - repair round
     - -35.0
     - -69
     - +7.2 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - seventh_pass
   * - E23
     - Second repair round of E21, no delay taken out
     - repair round
     - -42.9
     - -94
     - +7.2 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - seventh_pass
   * - E24
     - Third repair round, base
     - repair round
     - +11.6
     - 0
     - +8.0 (FF)
     - -
     - 0 router
     - 40,574
     - -
     - seventh_pass
   * - S12
     - signoff run of E24, base: 28 checks pass, clocks open (port register skew 50.02 ps, early side)
     - sign-off
     - +11.6 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 40,574
     - 50,440
     - seventh_pass
   * - E25
     - First repair round of R12 with a delay buffer added behind 15 early leaf gates; router at 12 to 14 violations from its 26th iteration, stopped
     - repair round
     - -
     - -
     - -
     - -
     - 12 router (36th iteration)
     - 40,574
     - -
     - seventh_pass
   * - P23
     - Final outline trial, macros raised by 12.96 um (E18 standing in for the base), scratch clone
     - placement
     - +11.5 (ideal), -13.2 (global routes)
     - -97
     - -
     - 0
     - -
     - 36,406
     - 41,450
     - seventh_pass
   * - C15
     - Clock tree of P23
     - clock tree
     - +10.9 (estimate), -134.4 (global routes)
     - -7,475
     - -146.8 (FF)
     - -
     - -
     - 36,406
     - 49,204
     - seventh_pass
   * - P24
     - Base, clean clone of commit b19ad10 by ``make signoff OUTLINES=base`` at 8 threads; DEF byte-identical to P22's
     - placement
     - +7.0
     - 0
     - -
     - 0
     - -
     - 40,577
     - -
     - eighth_pass
   * - C16
     - Tree stage of P24 with the clock buffers held through timing repair (the same summary in a scratch worktree at 4 threads)
     - clock tree
     - +13.1 (estimate), -103.2 (global routes)
     - -3,255
     - -155.1 (FF, estimate)
     - -
     - -
     - 40,577
     - -
     - eighth_pass
   * - R13
     - Routing of C16
     - routing
     - -23.2 (global routes, repaired), -52.8 (extracted)
     - -485
     - -22.6 (FF, extracted)
     - 0
     - 0 router
     - 40,577
     - -
     - eighth_pass
   * - E26
     - First repair round of R13: 16 balance delays taken out
     - repair round
     - -26.8
     - -80
     - -5.1 (FF)
     - -
     - 0 router
     - 40,577
     - -
     - eighth_pass
   * - E27
     - Second repair round
     - repair round
     - +8.1
     - 0
     - +6.7 (FF)
     - -
     - 0 router
     - 40,577
     - -
     - eighth_pass
   * - E28
     - Third repair round and final database
     - final
     - +7.9
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 40,577
     - 50,541
     - eighth_pass
   * - S13
     - signoff run of E28 in ``make signoff``: 27 checks pass; clocks fails only on its stale pending row (port register skew 45.5 ps), rebuilt on E24's committed views
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - eighth_pass
   * - S14
     - ``make signoff OUTLINES=base`` again on the same clone at commit b398d58 (E28's views committed, pending row removed), no stage rebuilt: SIGNOFF PASS, 29 checks; every step of the command passed
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - eighth_pass
   * - P25
     - Final outline trial from E24's database (scratch worktree, flow of commit b19ad10, 4 threads)
     - placement
     - +19.2 (ideal)
     - 0
     - -
     - 0
     - -
     - 36,409
     - -
     - eighth_pass
   * - C17
     - Tree stage of P25
     - clock tree
     - +9.3 (estimate), -112.2 (global routes)
     - -4,274
     - +1.2 (FF, estimate)
     - -
     - -
     - 36,409
     - -
     - eighth_pass
   * - R14
     - Routing stage of C17 cut before detailed routing
     - global routes
     - -102.8 before repair, -39.5 after
     - -376
     - -12.6 (FF)
     - 0
     - -
     - 36,409
     - -
     - eighth_pass
   * - P26
     - Final outline from E28, ``make views OUTLINE=final`` on the clean clone at commit b398d58, 8 threads
     - placement
     - +2.8 (ideal)
     - 0
     - -
     - 0
     - -
     - 36,409
     - -
     - eighth_pass
   * - C18
     - Tree stage of P26
     - clock tree
     - +11.2 (estimate), -133.3 (global routes)
     - -5,692
     - +7.0 (FF, estimate)
     - -
     - -
     - 36,409
     - -
     - eighth_pass
   * - R15
     - Routing of C18
     - routing
     - -35.2 (global routes, repaired), -86.2 (extracted)
     - -2,261
     - -40.6 (FF), -70.5 (SS), extracted
     - 0
     - 0 router
     - 36,409
     - -
     - eighth_pass
   * - E29
     - First repair round of R15, stopped on DRT-1231 and routed again in a new session after commit 258bb2e
     - repair round
     - -9.0
     - -33
     - -4.3 (FF), -16.0 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - eighth_pass
   * - E30
     - Second repair round of the final outline
     - repair round
     - -22.8
     - -37
     - +4.1 (FF), +7.0 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - eighth_pass
   * - E31
     - Third repair round and final database of the final outline
     - final
     - +10.6
     - 0
     - +4.2 (FF)
     - -
     - 0 router
     - 36,409
     - 49,792
     - eighth_pass
   * - S15
     - signoff run of E31 with its views in the working tree and the final outline's pending rows taken out: 29 checks pass; record fails on E14's recorded figures
     - sign-off
     - +10.6 (signoff, SS)
     - 0
     - +6.1
     - -
     - 0 (drc)
     - 36,409
     - 49,792
     - eighth_pass
   * - S16
     - signoff run --record of E31: SIGNOFF PASS, 29 checks
     - sign-off
     - +10.6 (signoff, SS)
     - 0
     - +6.1
     - -
     - 0 (drc)
     - 36,409
     - 49,792
     - eighth_pass
   * - E34
     - Base outline rebuilt by ``make signoff`` from a clean checkout of commit 0b0c013: every stage's DEF and the final netlist identical to E28
     - final
     - +7.9
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 40,577
     - 50,541
     - ninth_pass
   * - S17
     - signoff run of E34 inside ``make signoff`` (no lock in the clone): SIGNOFF PASS, 29 checks
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - ninth_pass
   * - S18
     - ``signoff run --release`` of E34 in the working checkout, lock compared: SIGNOFF PASS, 30 checks
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - ninth_pass
   * - E35
     - Base outline rebuilt on a new machine by ``make views`` and ``make signoff OUTLINES=base`` from a clean checkout of commit a468cca: summaries, views and signoff figures equal to E28's
     - final
     - +7.9
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 40,577
     - 50,541
     - tenth_pass
   * - S19
     - signoff run of E35 inside ``make signoff OUTLINES=base`` (no lock in the clone): SIGNOFF PASS, 29 checks
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - tenth_pass
   * - S20
     - ``signoff run --release`` of E35 in the working checkout, lock compared: SIGNOFF PASS, 30 checks
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - tenth_pass
   * - P27
     - Placement of the final outline from E35 in the release build: the ninth pass's mirroring, not P26's
     - placement
     - +2.8
     - 0
     - -
     - 0
     - -
     - 36,409
     - -
     - tenth_pass
   * - C19
     - Tree stage of P27: the summary of C18, but not its timing on global routes (mirroring step)
     - clock tree
     - +11.2 (estimate), -148.8 (global routes)
     - -8,467
     - +7.0 (FF, estimate)
     - -
     - -
     - 36,409
     - -
     - tenth_pass
   * - R16
     - Routing of C19
     - routing
     - -187.6 (global routes, repaired), -170.2 (extracted)
     - -3,549
     - -43.8 (FF), -61.8 (SS), extracted
     - 0
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E36
     - First repair round of R16, stopped on DRT-1231 and routed again in a new session
     - repair round
     - -29.0
     - -89
     - -13.2 (FF), +14.5 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E37
     - Second repair round of the final outline
     - repair round
     - +8.4
     - 0
     - +4.4 (FF), +14.5 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E38
     - Third repair round and final database of the final outline, with the mirroring step
     - final
     - +10.2
     - 0
     - +3.7 (FF)
     - -
     - 0 router
     - 36,409
     - 49,900
     - tenth_pass
   * - S21
     - signoff run of E38 inside ``make signoff OUTLINES=final``: SIGNOFF FAIL on port register skew (57.5 ps at SS) and on the committed views
     - sign-off
     - +10.2 (signoff, SS)
     - 0
     - +3.7 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 49,900
     - tenth_pass
   * - P28
     - Placement of the final outline from E35 without the mirroring step
     - placement
     - +0.1
     - 0
     - -
     - 0
     - -
     - 36,409
     - -
     - tenth_pass
   * - C20
     - Tree stage of P28 without the mirroring step, byte-identical to two runs at 4 threads
     - clock tree
     - +10.4 (estimate), -115.5 (global routes)
     - -4,720
     - +9.2 (FF, estimate)
     - -
     - -
     - 36,409
     - -
     - tenth_pass
   * - R17
     - Routing of C20
     - routing
     - -22.5 (global routes, repaired), -36.4 (extracted)
     - -989
     - -9.4 (FF), +1.4 (SS), extracted
     - 0
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E39
     - First repair round of R17; 30 port registers of the fill port 50 to 67 ps after the register mean
     - repair round
     - -4.6
     - -5
     - -9.6 (FF), +10.4 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E40
     - Clock-leaf stage on E39 (``flow/eco_leaves.tcl``): 30 port registers moved, 3 buffers taken out
     - repair round
     - -4.6
     - -5
     - -9.6 (FF), +10.4 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E41
     - Second repair round of the final outline, after the clock-leaf stage
     - repair round
     - +9.8
     - 0
     - +8.1 (FF), +10.4 (SS)
     - -
     - 0 router
     - 36,409
     - -
     - tenth_pass
   * - E42
     - Third repair round and final database of the final outline, without the mirroring step
     - final
     - +10.3
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 36,409
     - 50,028
     - tenth_pass
   * - S22
     - signoff run of E42 inside ``make signoff OUTLINES=final``, views compared with those committed from it: SIGNOFF PASS, 30 checks
     - sign-off
     - +10.3 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 50,028
     - tenth_pass
   * - S23
     - signoff run of E35 inside ``make signoff OUTLINES=base THREADS=4`` at commit e53c377, beside S22: SIGNOFF PASS, 29 checks
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - tenth_pass
   * - S24
     - ``signoff run --record`` of E42 in the working checkout, lock compared: SIGNOFF PASS, 30 checks, figures recorded
     - sign-off
     - +10.3 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 50,028
     - tenth_pass
   * - S25
     - ``signoff run --release`` of E42 in the working checkout at commit e7c8c71, lock compared: SIGNOFF PASS, 31 checks
     - sign-off
     - +10.3 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 50,028
     - tenth_pass
   * - S26
     - ``signoff run --release`` of E35 in the working checkout at commit e7c8c71, lock compared: SIGNOFF PASS, 30 checks
     - sign-off
     - +7.9 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,541
     - tenth_pass
   * - P29
     - Base placement of the repaired RTL (commit 71db12d) from a clean clone; the congestion estimate stopped with GRT-0228
     - placement
     - +6.8
     - 0
     - -
     - not measured
     - -
     - 40,577
     - -
     - eleventh_pass
   * - C21
     - Tree stage of P29
     - clock tree
     - +11.4 (estimate), -107.7 (global routes)
     - -13,912
     - +7.3 (FF, estimate)
     - -
     - -
     - 40,577
     - -
     - eleventh_pass
   * - R18
     - Routing of C21
     - routing
     - -19.9 (global routes, repaired), -70.0 (extracted)
     - -195
     - +0.3 (FF), +5.8 (SS), extracted
     - 0
     - 0 router
     - 40,577
     - -
     - eleventh_pass
   * - E43
     - First repair round of R18
     - repair round
     - +4.3 (extracted at the next round's start)
     - 0
     - +6.1 (FF)
     - -
     - 0 router
     - 40,577
     - -
     - eleventh_pass
   * - E44
     - Second repair round of R18
     - repair round
     - +10.4 (extracted at the next round's start)
     - 0
     - +8.0 (FF)
     - -
     - 0 router
     - 40,577
     - -
     - eleventh_pass
   * - E45
     - Third repair round and final database of R18
     - final
     - +10.4
     - 0
     - +8.1 (FF), +8.3 (SS)
     - -
     - 0 router
     - 40,577
     - 50,553
     - eleventh_pass
   * - S27
     - signoff run of E45 inside ``make signoff OUTLINES=base THREADS=6``: SIGNOFF FAIL on ``record`` alone, 28 checks passed; idle power 15.6% in the own checks
     - sign-off
     - +10.4 (signoff, SS)
     - 0
     - +8.1 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,553
     - eleventh_pass
   * - P30
     - Final-outline placement of the repaired RTL, from E45's database
     - placement
     - +16.0
     - 0
     - -
     - 0
     - -
     - 36,409
     - -
     - twelfth_pass
   * - C22
     - Tree stage of P30
     - clock tree
     - +10.0 (estimate), -135.4 (global routes)
     - -3,330
     - +9.2 (FF, estimate)
     - -
     - -
     - 36,409
     - -
     - twelfth_pass
   * - R19
     - Routing of C22
     - routing
     - +29.1 (global routes, repaired), -28.1 (extracted)
     - -141
     - -4.8 (FF, extracted)
     - 0
     - 0 router
     - 36,409
     - -
     - twelfth_pass
   * - E46
     - First repair round of R19
     - repair round
     - -1.4 (extracted at the next stage's start)
     - -3
     - +3.0 (FF)
     - -
     - 0 router
     - 36,409
     - -
     - twelfth_pass
   * - E47
     - Clock-leaf stage of the final outline on E46 (no register over 40 ps late, none moved)
     - repair round
     - -1.4 (extracted at the next round's start)
     - -3
     - +3.0 (FF)
     - -
     - 0 router
     - 36,409
     - -
     - twelfth_pass
   * - E48
     - Second repair round of the final outline
     - repair round
     - +10.2 (extracted at the next round's start)
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 36,409
     - -
     - twelfth_pass
   * - E49
     - Third repair round and final database of the final outline
     - final
     - +10.2
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 36,409
     - 50,013
     - twelfth_pass
   * - S28
     - signoff run of E49 inside ``make signoff OUTLINES=final THREADS=6``: SIGNOFF FAIL on ``electrical`` (one driver at 24.3 of 23.04 fF), ``rebuilt`` (views of E42 committed) and ``record``, 27 checks passed; idle power 15.3% in the own checks
     - sign-off
     - +10.2 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 50,013
     - twelfth_pass
   * - E50
     - Leakage stage on E45 (commit 5f7d8f9): 2,064 SLVT cells to RVT, 422 to LVT, no wire changed, and the final database
     - final
     - +10.4
     - 0
     - +8.0 (FF), +8.3 (SS)
     - -
     - 0 router
     - 40,577
     - 50,553
     - twelfth_pass
   * - S29
     - signoff run of E50 inside ``make signoff OUTLINES=base THREADS=6``: SIGNOFF FAIL on ``record`` alone, 28 checks passed; every own check passed, idle power 14.4%
     - sign-off
     - +10.4 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,553
     - twelfth_pass
   * - S30
     - ``signoff run --record`` of E50 in the working checkout, lock compared: SIGNOFF PASS, 29 checks, figures recorded
     - sign-off
     - +10.4 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,553
     - twelfth_pass
   * - E51
     - Leakage stage on E49 (commit 3e50c49): 2,345 SLVT cells to RVT, 397 to LVT, one capacitance buffer and its two nets routed, and the final database
     - final
     - +10.2
     - 0
     - +8.1 (FF), +8.1 (SS)
     - -
     - 0 router
     - 36,409
     - 50,014
     - twelfth_pass
   * - S31
     - ``signoff run --record`` of E51 in the working checkout, lock compared: SIGNOFF PASS, 30 checks, figures recorded; every own check, both simulations and the pin comparison passed beside it, idle power 14.0%
     - sign-off
     - +10.2 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 50,014
     - twelfth_pass
   * - S32
     - ``signoff run --release`` of E50 in the working checkout at commit 56e944c, lock compared: SIGNOFF PASS, 30 checks
     - sign-off
     - +10.4 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 50,553
     - twelfth_pass
   * - S33
     - ``signoff run --release`` of E51 in the working checkout at commit 56e944c, lock compared: SIGNOFF PASS, 31 checks
     - sign-off
     - +10.2 (signoff, SS)
     - 0
     - +8.0 (FF)
     - -
     - 0 (drc)
     - 36,409
     - 50,014
     - twelfth_pass
   * - P31
     - Base placement of the RTL at head (commit afe3e97) from a clean clone
     - placement
     - +2.4
     - 0
     - -
     - 0
     - -
     - 40,577
     - -
     - thirteenth_pass
   * - C23
     - Tree stage of P31; hold repair did not converge on the apb_clk scan links
     - clock tree
     - +9.7 (estimate), -232.3 (global routes)
     - -5,211
     - -153.5 (FF, estimate)
     - -
     - -
     - 40,577
     - -
     - thirteenth_pass
   * - R20
     - Routing of C23
     - routing
     - -20.7 (global routes, repaired), -65.7 (extracted)
     - -822
     - -32.8 (FF), -41.5 (SS), extracted
     - 12
     - 0 router
     - 40,577
     - -
     - thirteenth_pass
   * - E52
     - First repair round of R20 (routed again after DRT-1231)
     - repair round
     - +2.8 (extracted at the next round's start)
     - 0
     - -1.2 (FF), -2.4 (SS)
     - -
     - 0 router
     - 40,577
     - -
     - thirteenth_pass
   * - E53
     - Second repair round of R20
     - repair round
     - +10.1 (extracted at the next round's start)
     - 0
     - +8.1 (FF)
     - -
     - 0 router
     - 40,577
     - -
     - thirteenth_pass
   * - E54
     - Third repair round of R20 (nothing left to repair, no net routed)
     - repair round
     - +10.1 (extracted at the next stage's start)
     - 0
     - +8.1 (FF), +8.1 (SS)
     - -
     - 0 router
     - 40,577
     - -
     - thirteenth_pass
   * - E55
     - Leakage stage on E54: 2,069 SLVT cells to RVT, 501 to LVT, no wire changed, and the final database
     - final
     - +10.1
     - 0
     - +7.9 (FF), +8.1 (SS)
     - -
     - 0 router
     - 40,577
     - 51,738
     - thirteenth_pass
   * - S34
     - signoff run of E55 inside ``make signoff THREADS=8`` (clean clone of commit afe3e97), lock compared: SIGNOFF FAIL on ``clocks`` (one port register 50.36 ps late at SS), ``rebuilt`` (views of E50 committed) and ``record`` (figures of E50 recorded; wire length 694,431 um against 657,209 recorded), 27 checks passed; every own check passed, idle power 14.4%
     - sign-off
     - +10.1 (signoff, SS)
     - 0
     - +7.9 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 51,738
     - thirteenth_pass
   * - S35
     - ``signoff run --record`` of E55 in the working checkout at commit a54d4d5 with its views, lock compared: SIGNOFF FAIL on ``clocks`` alone (the same port register), 28 checks passed, figures recorded
     - sign-off
     - +10.1 (signoff, SS)
     - 0
     - +7.9 (FF)
     - -
     - 0 (drc)
     - 40,577
     - 51,738
     - thirteenth_pass
   * - S1
     - Synthesis of the RTL of P2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 37,851
     - placement
   * - B1
     - First bench on the integrated RTL
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
   * - B2
     - Bench after the RTL fixes
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
   * - M1
     - First mutant draw
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants
   * - M2
     - Mutant draw after the bench additions
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants

P1 used the RTL before the pending table lost its redundant link term and before the bench fixes.
P2, P3 and S1 used the RTL of commit e637208 (its rtl/ is unchanged up to commit 586c665), run by
``make all`` at 4 threads. P4 is ``.ci/run`` on a fresh clone of commit b9a14eb at 8 threads, with an
empty build folder. It repeated P2's figures exactly and took 23 minutes: synthesis 94 s, floorplan
36 s, placement 627 s, then the function checks, the early sign-off run and the floorplan check,
which all passed (mutants open at that commit). P5 placed the RTL of commit 3f1d4e3 at 8 threads. P6 is
``.ci/run`` on a clean clone of commit 711fc8c (all five steps passed, mutants included), and P7 the
final outline of the same commit at 6 threads. P8 and P9 are the same pair for commit 38f096f, whose
CI run passed all five steps. Its synthesis gave 37,781 cells (16.3% SLVT) and 10,138 flops.
The bench runs B1 and B2 are described in the record "Bench", and the
mutant draws in the record "Mutants".

P10 placed the RTL of commit c778527 with setup repair added to placement. The trials T1 to T7 built
clock trees on P10 and are described in the record "Clock tree". P11 to P15, C1 to C4, R1 and R2 form
the first full pass on the frozen RTL (commit 374073c) and are described in the record "First full
pass": P11, P12, C1 and C2 at 8 and 6 threads by ``make gds``, P13 stopped at its clock tree, P14 and
P15 by ``make gds`` at 8 and 6 threads (CI on a clean clone of commit 3660c1e repeated P14 exactly at 4
threads), C3 and C4 from them, and R1 and R2 run by the stage scripts on the saved clock-tree
databases. R2's detailed routing was stopped for memory, and R1's was stopped at 1,014 violations
after 13 iterations, since at about 7 minutes an iteration it could not reach its 64 within the time
left.

P16, P17, C5, C6, T9 and R3 belong to the second full pass on the RTL of commit ce4d274 and the
flow of commit 57a8266, and C7, C8, R4, R5, E1, E2 and S2 to S4 to the same pass with the flow of commits 2166728 to
e22bfc5, all described in the record "Second full pass". R3's detailed routing ended with
no violation after 31 minutes, and the stage then stopped in filler placement, before it saved its
database, so no routed database of R3 exists.

T10, T11, P18, C9, R6, E3, S5, R7, E4 and S6 belong to the third pass of the base outline, on the RTL of commits
387d034 and d93f4d6 and the flow of commits aeddfbb to 685101c (R7 and E4 ran in a copy of the
checkout with the committed files and their build was taken over, since make rebuilds it alike), described in the record "Third pass".
T10 and T11 ran the clock-tree stage up to the bare tree only. The comparison of the estimates with
extraction on R5 and E2 is the record "Estimate against extraction", and the power grid's calculation
and trial the record "Power grid".

P19, C10, R8, E5 to E10, S7, S8, P20, C11 and R9 belong to the fourth pass, described in the record "Fourth pass". P19 and C10
ran by make in a copy of the checkout with the committed files of commit efd1449 and E4's build. R8
and E5 to E6 ran with flow changes that the record describes, before they were committed in their
final form (R8 without ``flow/route_final.tcl``, E5 and E6 without the renaming of nets in
``flow/eco_extract.tcl``, E7 with the trunk in the clock loop), so make does not rebuild them. E8 to
E10 ran by make on R7 with the flow of commit b67879e, and the figures of E8 and E9 are the next
round's reading of their extracted layouts. P20, C11 and R9 ran by make with the flow of commit
b67879e after S8. R9's figures are those of its extraction at the start of the first repair round,
which was then stopped.

E11 to E14 and S9 belong to the fifth pass, described in the record "Fifth pass". E11 ran by make
with the flow of commit 80fcc47 and E12 to E14 with that of commit 1d5693f, on R9, with the base
outline's E10 taken as built (``make -o build/mtt/base/6_final.odb``, since the repair rounds'
scripts changed after E10 was made). Each round's figures are the next round's reading of its
extracted layout, and E14's those of the final report. P21, C12, R10 and E15 to E17 ran by make on a
clean clone of commit 80fcc47, moved to commit 10df4ec before its repair rounds (the stages before
them have the same inputs in both), and S10 is its ``make signoff OUTLINES=base``.

P22, C13, R11, E18 to E20 and S11 belong to the sixth pass, described in the record "Sixth pass". They ran
by make on the RTL of commit 35d5044 with the flow of commit 36a3c86 up to E18, and E19 and E20 with
that of commit 2b767db on E18 taken as built (``make -o build/mtt/base/eco.odb``), since the repair
rounds' script changed after E18 only in code that a first round does not reach.

C14, R12, E21 to E24 and S12 belong to the seventh pass, described in the record "Seventh pass". They
ran by make on the RTL of commit 35d5044 from P22's placement, with the flow of commit a463351. E22
ran with the same flow and was stopped in its third round. E23 and E24 ran on E21 taken as built
(``make -o build/mtt/base/eco.odb``) with the repair rounds' script changed only in the rounds that
take out delays (``trim_rounds``, the first round alone), which the first round does not see. E25 ran
from R12 (``make -o build/mtt/base/route.odb``, the routing's inputs having changed only in settings
of the final outline) with a step that the flow does not keep. P23 and
C15 ran by make in a scratch clone with the raised macros of the final outline.

P24, C16, R13, E26 to E28, S13 and S14 belong to the eighth pass, described in the record "Eighth
pass". They ran by ``make signoff OUTLINES=base`` on a clean clone of commit b19ad10 at 8 threads with
an empty build folder, and S14 by the same command on that clone at commit b398d58, which changed no
input of any stage. P25, C17 and R14 ran by the stage scripts in a scratch worktree with the flow of
commit b19ad10, E24's database standing in for the base's final database, and R14 by a copy of the
routing script cut before detailed routing. P26, C18, R15 and E29 to E31 ran by ``make views OUTLINE=final`` on
the same clean clone after S14, E29 with ``-o build/mtt/base/6_final.odb`` after commit 258bb2e, which
changed the repair rounds' script in code that the base's rounds had not reached. S15 and S16 ran
on that clone with E31's views copied into its working tree and the final outline's pending rows
taken out, as then committed.

E34, S17 and S18 belong to the ninth pass, described in the record "Ninth pass". E34 was built by
``make signoff THREADS=8`` on a clean clone of commit 0b0c013 with an empty build folder, which also
ran S17. S18 ran ``signoff run --release`` in the working checkout on that build. The stages before
E34 wrote the same DEFs as those of the eighth pass and have no rows of their own.

E35 to E38, P27, C19, R16 and S19 to S21 belong to the tenth pass, described in the record "Tenth
pass". E35 was built on a new machine by ``make views OUTLINE=base THREADS=8`` on a clean clone of
commit a468cca with an empty build folder, and S19 ran in ``make signoff OUTLINES=base`` after it. S20
ran ``signoff run --release`` in the working checkout on that build. P27, C19, R16, E36 to E38 and S21
ran by ``make signoff OUTLINES=final THREADS=8`` in the same clone, beside the base's sign-off steps.
The base stages before E35 wrote the same summaries as those of the eighth pass and have no rows of
their own.

P28, C20, R17 and E39 to E42 ran by ``make views OUTLINE=final THREADS=8`` in that clone with the flow
of commits a9d9297 and 75802cf, and S22 by ``make signoff OUTLINES=final THREADS=6`` at commit e53c377,
which holds E42's views, with S23 beside it. S24 ran ``signoff run --record`` in the working checkout on
that build, and S25 and S26 ran ``signoff run --release`` there side by side, at 7 threads each.

P29, C21, R18, E43 to E45 and S27 belong to the eleventh pass, described in the record "Eleventh
pass". They ran by ``make views OUTLINE=base THREADS=8`` on a clean clone of commit 71db12d with an
empty build folder, and S27 by ``make signoff OUTLINES=base THREADS=6`` there at commit 37ae95b.

P30 to E49 and S28 belong to the twelfth pass, described in the record "Twelfth pass". P30 to E49 ran
by ``make views OUTLINE=final THREADS=8`` in the clean clone of the eleventh pass, after E45, and S28
by ``make signoff OUTLINES=final THREADS=6`` there at commit 37ae95b. E50 ran by ``make views
OUTLINE=base THREADS=6`` in that clone at commit 5f7d8f9 and S29 by ``make signoff OUTLINES=base
THREADS=6`` after it. E51 ran by ``make views OUTLINE=final THREADS=8 -o
build/mtt/base/leakage_start.odb`` at commit 3e50c49, whose change to the leakage stage reaches only
the capacitance step, which the base does not enter. S30 and S31 ran ``signoff run --record`` in the
working checkout on that clone's build, with the new views in the working tree, and S32 and S33
ran ``signoff run --release`` there side by side at 5 threads each.

P31, C23, R20, E52 to E55, S34 and S35 belong to the thirteenth pass, described in the record
"Thirteenth pass". They ran by ``make signoff THREADS=8`` on a clean clone of commit afe3e97 with an
empty build folder on a new machine; its first 17 minutes ran at commit f39b436, whose stages up to
placement have the same inputs. S35 ran ``signoff run --record`` in the working checkout on that
clone's build, with E55's views in the working tree.
