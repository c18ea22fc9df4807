Runs
====

Each row is one run of the flow on the whole block. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates, the setup uncertainty and scan
flops in, and ideal clocks until the clock tree is built. Hold before the
clock tree is read at the fast corner with ideal clocks and is repaired only
after the tree. After the tree, slack comes from global route parasitics
until the run is routed. A dash means that the stage that gives the figure was not
reached. Each run that decided something has a record beside this file, and the
weaknesses that later runs mended are in `history.rst <history.rst>`_.
The routed and congestion pictures in ``images/`` are generated: the flow's
final pictures (``final_routing.webp.png`` and ``final_congestion.webp.png``
in the run's reports folder) reduced by ImageMagick with
``convert PICTURE -resize 700x700 -colors 256 PNG8:OUTPUT``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 9 8 9 9 7 12 18

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - note
   * - `p1 <p1-first-placement.rst>`_
     - before c672b21, 64 entries
     - placement
     - +0.8
     - 0
     - -12.4
     - \-
     - \-
     - 30,600 (synthesis)
     - 168,235 cells synthesized, outline 297 um
   * - `p2 <p2-placement-48-entries.rst>`_
     - 79f0e3f, 48 entries
     - placement
     - +5.3
     - 0
     - -12.3
     - \-
     - \-
     - 29,463 (synthesis)
     - 160,146 cells synthesized, outline 284.04 um, 53.7% over the L
   * - `p3 <p3-first-full-pass.rst>`_
     - 91170f2, 48 entries
     - global route (detailed route killed for memory at 80% of its first iteration; a second attempt with swap stopped in its second iteration)
     - +5.1
     - 0
     - -57.9
     - 0
     - \-
     - 29,385 (synthesis)
     - 159,413 cells synthesized, 53.5% over the L placed, 11,442 hold buffers after the tree
   * - `p4 <p4-clock-gates.rst>`_
     - 7048fee, clock gates
     - global route (stopped in its setup repair)
     - -186.5
     - -24,300
     - \-
     - 0
     - \-
     - 29,454 (synthesis)
     - 160,077 cells synthesized; overflow cleared after 27 extra iterations, and the detours cost 460 ps of setup
   * - `p5 <p5-frozen-rtl.rst>`_
     - 63ea86d, frozen RTL
     - global route
     - -9.6
     - -24.1
     - -134.2
     - 0
     - \-
     - 29,454 (synthesis)
     - 159,982 cells synthesized, 53.73% over the L placed, 6,372 hold buffers after the tree
   * - `p6 <p6-frozen-outline.rst>`_
     - 63ea86d, frozen RTL
     - global route (cut off at its 21st extra iteration)
     - +0.3 (tree)
     - 0 (tree)
     - \-
     - 427 left
     - \-
     - 29,454 (synthesis)
     - frozen outline of 286.20 um, 52.91% over the L placed; clock nets on M4 to M7 and M2 held back at global route
   * - `p7 <p7-global-route-repair.rst>`_
     - 63ea86d, frozen RTL
     - global route (stopped by the incremental route after its repair)
     - -47.3 (global route)
     - \-
     - +5.2 (tree)
     - 0, then GRT-0116
     - \-
     - 29,454 (synthesis)
     - p6 again on a new machine, the same to the last digit through the tree; 29 extra iterations to no overflow; the repair's incremental route failed and the stage kept nothing
   * - `p8 <p8-global-route-kept.rst>`_
     - 63ea86d, frozen RTL
     - global route (detailed route stopped in its pin access)
     - -52.1 (global route)
     - -367.9
     - -615.2
     - some left after the repair (GRT-0115)
     - \-
     - 29,454 (synthesis)
     - p7's global route kept; hold far off inside scoreboard entries from clock nets routed far out of their way; probes put the cause in the tree's non-default rule
   * - `p9 <p9-clock-rule-off.rst>`_
     - 63ea86d, frozen RTL
     - global route (stopped in its repair by GRT-0229)
     - -60.7 (in the repair)
     - \-
     - \-
     - 0 after 8 extra iterations
     - \-
     - 29,454 (synthesis)
     - the tree's non-default rule taken off before global route: overflow gone in 8 iterations in place of 29, setup -101.9 ps before the repair in place of -291.4; the repair's incremental route then stopped with an edge usage of 65535
   * - `p10 <p9-clock-rule-off.rst>`_
     - 63ea86d, frozen RTL
     - global route (stopped in its repair by GRT-0229)
     - -60.7 (in the repair)
     - \-
     - +5.2 (tree)
     - 0 after 8 extra iterations
     - \-
     - 29,454 (synthesis)
     - the tree built without the non-default rule; the same figures as p9 and the same stop at the repair's 330th pass
   * - `p11 <p11-first-routed.rst>`_
     - 63ea86d, frozen RTL
     - GDS and the whole sign-off run
     - -35.3 (routed, sign-off)
     - -695.6
     - -30.3 (FF)
     - 0 after 8 extra iterations
     - 3,157 (three iterations)
     - 29,454 (synthesis)
     - setup repaired without buffer removal (no GRT-0229 stop, -7.2 ps at the end of the repair), hold repaired to 0 ps with 151 buffers (-11.1 / -1.8 ps at global route); detailed route capped at three iterations; sign-off run with LVS shorts, DRC, slew, setup and hold misses listed
   * - `p12 <p12-routed-repair.rst>`_
     - 63ea86d, frozen RTL
     - GDS and the whole sign-off run
     - -27.3 (routed, extracted)
     - -166.6
     - -3.5 (fast)
     - 0 (p11's global route)
     - 1 (nine iterations)
     - 29,454 (synthesis)
     - p11 to its route step, then the repair stage on the routed layout: extraction read p11's sign-off figures; 214 buffers (12 at scan ports, 14 for slew, 14 for setup, 174 for hold), every signal net routed again; figures from the stage's own extraction after the route
   * - `p13 <p13-full-rebuild.rst>`_
     - 63ea86d, frozen RTL
     - the whole flow from an empty build folder, GDS and the whole sign-off run
     - -19.6 (sign-off, SS)
     - -145.7
     - -16.5 (sign-off, FF)
     - 0 (25.74% used)
     - 1 (repair stage's route)
     - 29,454 (synthesis)
     - clock tree's far buffers moved to their loads (165 to 46), route step at iteration 0, port buffers fixed; structure, equivalence, gate-level and RTL pass; DRC V1.M2.EN.2 and corner spacings open after the second route
   * - `p14 <p14-routed-once.rst>`_
     - 63ea86d, frozen RTL
     - the whole flow from an empty build folder, GDS and the whole sign-off run
     - -37.7 (sign-off, SS)
     - -343
     - -25.1 (sign-off, FF)
     - 0 (25.88% used)
     - 0 (iteration 7)
     - 29,454 (synthesis)
     - routed once, scan ports buffered after the tree, port hold margin; sign-off OPEN (21 pass); the judged DRC rules absent from sample windows of the route database, whose router patches the final database lost to an extraction before it was written
   * - `p15 <p15-patches-kept.rst>`_
     - 63ea86d, frozen RTL
     - run p14's route; fill and final stages again; sign-off's drc, lvs and routing groups
     - -37.7 (flow's extraction)
     - -343
     - -25.1 (flow's extraction)
     - 0 (run p14's)
     - 0 (run p14's)
     - 29,454 (synthesis)
     - the routed report after the fill step's write, so the router's patches stay: drc, lvs and routing pass every check
   * - `p16 <p16-clock-balance.rst>`_
     - 63ea86d, frozen RTL
     - run p14's placement; clock tree to GDS again, the whole sign-off run
     - -22.8 (sign-off, SS)
     - -72.3
     - -4.6 (sign-off, FF)
     - 0 (25.88% used)
     - 1 (left at the end)
     - 29,454 (synthesis)
     - tree built without the builder's delay buffers, leaves split and balanced by the flow's own step: clock arrivals at SS 596 to 661 ps (1st to 99th percentile), port skew passes; sign-off FAIL (23 pass): one routing violation, a stale pending row; slack, 2 clock slew pins and goals open
   * - `p17 <p17-sram-clock-buffers.rst>`_
     - 63ea86d, frozen RTL
     - run p14's placement; clock tree to GDS again, the whole sign-off run
     - -9.8 (sign-off, SS)
     - -15.8
     - -16.3 (sign-off, FF)
     - 0 (25.87% used)
     - 0 (iteration 6)
     - 29,454 (synthesis)
     - each SRAM clock pin behind a buffer of its own in the balanced tree, 10 ps SRAM hold margin in the repairs; sign-off FAIL (25 pass) only on the stale routing row; recorded again with the row removed: SIGNOFF OPEN (25 pass), slack, 1 clock slew pin and goals open; own checks pass
   * - `p18 <p18-far-leaves.rst>`_
     - 63ea86d, frozen RTL
     - empty build folder to GDS, final stages again with the ECO, the whole sign-off run
     - +11.98 (sign-off, SS)
     - 0
     - +3.07 (sign-off, FF; -0.56 before the ECO)
     - 0 (25.79% used)
     - 0 (iteration 7)
     - 29,454 (synthesis)
     - registers over 30 um from their leaf moved to a nearer leaf of their branch, global route repair to 25 ps setup and 8 ps hold, threshold voltage ECO in the final stage (36 swaps); sign-off: slack and clocks pass at every corner in both modes, FAIL (25 pass) only on their two stale pending rows, now removed; goals open; own checks pass
   * - `p19 <p19-hold-margin.rst>`_
     - 63ea86d, frozen RTL
     - run p18's route; final stages again with the ECO at 8 ps of hold, the whole sign-off run
     - +12.41 (sign-off, SS)
     - 0
     - +7.58 (sign-off, FF)
     - 0 (run p18's)
     - 0 (run p18's)
     - 29,454 (synthesis)
     - 251 threshold voltage swaps (run p18: 36), 4 FF hold endpoints left under 8 ps; SIGNOFF OPEN (27 pass), only goals open; own checks pass
   * - `p20 <p20-rebuild.rst>`_
     - 63ea86d, frozen RTL
     - empty build folder to GDS at 5b80f28 (run p19's flow inputs)
     - +15.13 (flow's extraction, SS)
     - 0
     - +7.58 (flow's extraction, FF)
     - 0
     - 0
     - 29,454 (synthesis)
     - run p19 made again on a new machine, with the same figures at every stage; the base of the hand-off views and the clock insertion check
   * - `p21 <p21-gates-hung-higher.rst>`_
     - 63ea86d, frozen RTL
     - run p20's placement; clock tree and global route
     - +17.2 (global route)
     - 0
     - -12.8 (global route, FF)
     - 0 (25.73% used)
     - \-
     - 29,454 (synthesis)
     - clock gates placed among their registers and hung on earlier trunk nets: balancing target 555.7 ps (run p20: 693.5), clk mean insertion at SS 509.3 ps on the tree database (638.1), 1,753 chain buffers (2,015), 8,825 hold buffers (9,657); hold missed at the crossing's snapshot registers after the global route repair's incremental route; not kept
   * - `p22 <p22-slice-gates-split.rst>`_
     - 63ea86d, frozen RTL
     - run p20's placement; clock tree, stopped in its hold repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,454 (synthesis)
     - core slice gates split by region into gates of at most 600 registers: the trunk's registers came 64 ps later, 120 gates hung on trunk nets slowed them, and the balancing ended at 647.7 to 743.0 ps; not kept
   * - `p23 <p23-corner-gates-split.rst>`_
     - 63ea86d, frozen RTL
     - run p20's placement; clock tree and global route
     - -28.1 (global route)
     - -56.2
     - -11.1 (global route, FF)
     - 0 (25.52% used)
     - \-
     - 29,454 (synthesis)
     - 27 gates with registers on both sides of the notch's inner corner split in two: clk mean insertion at SS 572.3 ps on the tree database, setup and hold missed after the global route repair's incremental route; slew repair at 30%; not kept, tree scripts back to run p20's
   * - `p24 <p24-typical-corner-eco.rst>`_
     - 63ea86d, frozen RTL
     - run p20's route; final stages again with the ECO reading TT
     - +15.13 (flow's extraction)
     - 0
     - +8.01 (FF), +11.29 (TT)
     - 0 (run p20's)
     - 0 (run p20's)
     - 29,454 (synthesis)
     - the threshold voltage ECO at SS, TT and FF, with capture flops swappable (255 swaps) and pins over 90% of their slew limit (261 swaps, worst slew 313.5 ps left on a 99-load net); clk mean insertion at SS 609.5 ps routed (make clock-insertion)
   * - `p25 <p25-new-rtl-global-route.rst>`_
     - 6c3362c
     - global route
     - +11.5
     - 0
     - +6.2 (FF)
     - 0 (26.13% used)
     - \-
     - 30,379 (synthesis)
     - the RTL after the throughput changes, 167,720 cells synthesized; clk mean insertion at SS 714.1 ps at the tree stage; stopped at global route as planned
   * - `p26 <p26-fault-repairs.rst>`_
     - 6045948
     - GDS, final stages with the ECO
     - +17.96 (flow's extraction)
     - 0
     - +7.36 (FF), +13.83 (TT)
     - 0 (25.84% used)
     - 0
     - 30,399 (synthesis)
     - the RTL with the repairs of review rows R49 to R53, rebuilt from an empty build folder; 128 ECO swaps; 151,070 cells, buffers and ties aside; sign-off: SIGNOFF FAIL, 26 groups pass, goals open, ir fails (VSS 2.55%)
   * - `p27 <p27-grid-halo.rst>`_
     - 0219654 (flow at ff6d95a)
     - GDS, final stages with the ECO
     - +6.55 (flow's extraction)
     - 0
     - +2.89 (FF), +12.30 (TT)
     - 0 (27.09% used)
     - 0
     - 30,362 (synthesis)
     - the error 6 pass taken from its pass end (R55); the SRAM grid's halo 1 um above and below, so every rail beside an SRAM takes its vias; an M3 blockage beside the notch after the first detailed route kept one marker to the end; 500 ECO swaps; sign-off: SIGNOFF FAIL, 24 groups pass, ir meets the limit (VDD 1.49%, VSS 1.50%) and fails only on its stale pending row, slack fails (hold -1.05 ps at SS on scan_in[3]), clocks fail (port skew 79.5 ps at SS, clock pin slew 78.93 ps at TT), goals open
   * - `p28 <p28-port-budgets-eco.rst>`_
     - 0219654 (flow at de8c8b4)
     - run p27's route; final stages again
     - +6.55 (flow's extraction)
     - 0
     - +2.90 (FF), +3.67 (SS)
     - 0 (run p27's)
     - 0 (run p27's)
     - 30,362 (synthesis)
     - the threshold voltage ECO reads the constraints again with the routed parasitics, so port budgets count from the routed mean arrival (503 swaps); sign-off not run on it
   * - `p29 <p29-no-dummy-loads.rst>`_
     - 0219654 (flow at 2c90615)
     - GDS, from the clock tree; final stages with both ECOs
     - +3.72 (flow's extraction)
     - 0
     - +2.14 (FF), +12.43 (TT)
     - 0 (26.90% used)
     - 0
     - 30,362 (synthesis)
     - the clock tree without the builder's dummy loads; the clock tree ECO took the crossing's sent_clk branch and one entry gate's branch to SLVT (63 swaps, worst port register +76.2 to +47.7 ps at SS); 491 data ECO swaps; two crossing registers 68 to 70 um from their leaf read 61.7 and 61.5 ps of clock slew at TT; sign-off: SIGNOFF FAIL, 25 groups pass, slack passes (setup +3.72 ps, hold +2.14 ps at FF), port registers within 47.6 ps, clocks fail (clock pin slew 61.70 ps at TT on two registers), electrical fails (data slew 372.8 ps at SS on one net round the notch's inner corner), goals open
   * - `p30 <p30-clock-eco.rst>`_
     - 0219654 (flow at bc18baf)
     - run p27's route; final stages again
     - +6.53 (flow's extraction)
     - 0
     - +5.61 (FF), +3.74 (SS)
     - 0 (run p27's)
     - 0 (run p27's)
     - 30,362 (synthesis)
     - the clock tree ECO on run p27's route: the sent_clk branch to SLVT (40 swaps, worst port register +79.5 to +51.5 ps); the dummy load's wire keeps 85.5 ps of clock slew at SS; not signed off
   * - `p31 <p31-far-leaves-split.rst>`_
     - 0219654 (flow at 1ffb6b5, with whole leaf nets split; not kept)
     - GDS, from the clock tree; final stages with both ECOs
     - -15.11 (flow's extraction)
     - \-
     - -3.36 (FF)
     - 0 (26.95% used)
     - 0
     - 30,362 (synthesis)
     - 13 leaf nets with a register over 30 um from their driver split whole (28 buffers): worst clock pin slew 39.5 ps at SS; hold -18.8 ps at global route in scoreboard entry 33, whose clock nets round the notch's inner corner were routed twice their half perimeter; the data ECO's one cap of 600 swaps went to hold; not signed off
   * - `p32 <p32-far-registers-hung.rst>`_
     - 0219654 (flow at 0b72337)
     - GDS, from the clock tree; final stages with both ECOs
     - +3.68 (flow's extraction)
     - 0
     - +3.24 (FF), +13.19 (TT)
     - 0 (26.91% used)
     - 0
     - 30,362 (synthesis)
     - 8 registers over 45 um from their leaf behind 5 buffers of their own (worst clock pin slew 34.8 ps at TT); a second slew repair at global route (8 nets, 13 buffers; worst data slew 279.7 ps at SS); 47 clock and 406 data ECO swaps; sign-off: SIGNOFF OPEN, 27 groups pass, none fails, goals open on the three throughput goals
