Run p32: far registers behind buffers of their own, and a second slew repair
============================================================================

``make finish`` on 8 threads (detailed routing on 14), from a copy of run
p29's build folder: synthesis to placement were kept, since their inputs
did not change, and the flow ran again from the clock tree, at 0b72337.
Three changes from run p29 go into it, one for each of run p29's two
sign-off misses and one for the data ECO:

- Clock tree (``clock_balance::hang_far``): a register more than 45 um
  from the driver of its clock net, once ``reattach_far`` has moved those
  that have a nearer leaf, goes with the far registers of the same net
  within 12 um of it behind a new BUFx12 at their middle. The buffer
  hangs on the net that feeds the leaf buffer, beside the leaf, so the
  rest of the leaf net keeps its level. In run p29 the two crossing
  registers that missed the clock pin slew limit (61.70 and 61.52 ps at
  TT) lay 70.1 and 67.9 um from their leaf.
- Global route (``flow/route/grt_repair.tcl``): after the incremental
  route that follows the slew, setup and hold repair, ``repair_design``
  runs once more at the same margins, and the stage's report lists the
  slew and capacitance misses. On run p29's global route database
  ``net21228`` read 378.0 ps at SS against 320 after that route, and a
  second repair in a session outside the flow buffered it.
- Final stage (``flow/final/vt_swap.tcl``): the data ECO's cap of 600
  swaps holds for each repair pass, not for the whole ECO, since run
  p31's first hold pass took all 600 and left setup without a pass.

Figures
-------

From the stage logs and reports in build/flow (``4_cts_repair.rpt``,
``5_grt_repair.rpt``, ``5_3_routed.rpt``, ``clock_vt.rpt``, ``vt_swap.rpt``):

=============================================  ===============  ===============
figure                                         run p29          run p32
=============================================  ===============  ===============
clk pins over 30 um from their leaf, moved     76, 61           76, 61
clk pins over 45 um hung behind own buffers    \-               8, behind 5
worst estimated clock pin slew, clk            49.2 ps          35.7 ps
clock balance: clk group means at SS           660.7 to         660.7 to
                                               700.4 ps         700.4 ps
chain buffers after the clk and hclk balance   2,518            2,519
hold buffers, tree stage                       9,462            9,463
tree stage after repair: setup / hold          -0.0 / +7.3 ps   -0.0 / +7.3 ps
global route overflow                          0 (26.90% used)  0 (26.91% used)
slew repair at global route                    656 buffers      648 buffers
hold buffers, global route repair              1,097            1,166
second slew repair at global route             \-               8 nets, 13
                                                                buffers
slew and capacitance misses after it           not read         0
global route: setup / hold after the repair    -19.1 / +3.9 ps  -6.2 / +4.9 ps
detailed route violations by iteration         52,034, 5,642,   51,151, 5,699,
                                               3,472, 84, 4,    3,172, 99, 7,
                                               3, 3, 0          6, 6, 0
routed report (5_3): setup / hold              -23.98 / -9.28   -16.06 / -4.21
clock ECO: worst port register offset before   +76.2 ps (SS)    +69.4 ps (SS)
clock ECO swaps                                63               47
clock ECO: worst port register offset after    +47.7 ps (SS)    +45.3 ps (SS)
worst clock pin slew after the clock ECO, SS   66.0 ps          39.4 ps
data ECO swaps (setup, hold, slew)             491 (31, 459,    406 (18, 386,
                                               1)               2)
after the ECO: setup at SS                     +3.72 ps         +3.68 ps
after the ECO: hold at FF / TT / SS            +2.14 / +12.43   +3.24 / +13.19
                                               / +22.10 ps      / +20.98 ps
pins over 90% of their slew limit after it     3                0
=============================================  ===============  ===============

The eight far registers are the crossing's ``job_count_q[11]``, ``[12]``
and ``[13]``, ``record_count_q[11]`` and ``[12]`` and ``pass_count_q[11]``
and ``[12]``, behind four buffers at (138.2 to 138.8, 172.7 to 179.0) um,
and core 7's ``beat_busy`` behind one at (100.2, 60.3) um. With them off
their leaves, no clk leaf net read over the 50 ps split limit, so
``split_leaves`` split none, and the tree's group means came out as run
p29's.

The second slew repair at global route found 8 nets over the margin and
inserted 13 buffers.

The worst setup path is the scoreboard's ready loop, as in runs p27 and
p29: ``g_entry[29].u_entry.ready`` at -6.2 ps at global route and
-16.06 ps routed. The worst hold paths on the routed database are scan
inputs in scoreboard entry 33 (``wait_q[46]/SI``, -4.21 ps at FF), whose
gated clock branch lies across the notch's inner corner (run p31's
record).

Stage times (elapsed, from the flow's log): clock tree 16 min, global route
with its repairs 46, detailed route 31 (27.4 GB at its peak), fill step with
the routed report 3, final stages with both ECOs 37.

Pictures
--------

.. image:: images/p32-routed.png
   :width: 600

The routed block (the flow's final picture).

.. image:: images/p32-congestion.png
   :width: 600

Global route congestion (the flow's final picture).

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --record`` on this
database, both modes and every corner, 12 threads, at d6dc7d2 (4,790 s),
beside the own checks and then the hand-off views. Its last line::

    SIGNOFF OPEN tile_replay_scheduler (not signed off): 27 passed; open:
    goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================================  ===============  ===============
figure (sign-off)                              run p29          run p32
=============================================  ===============  ===============
setup at SS (function mode)                    +3.72 ps         +3.68 ps
hold at FF / TT / SS (both modes)              +2.14 / +12.43   +3.24 / +13.19
                                               / +22.10 ps      / +20.98 ps
port registers, worst offset from the clk      47.6 / 42.9 /    45.3 / 40.2 /
mean at SS / TT / FF                           47.6 ps          41.4 ps
clock pin slew at TT, worst                    61.70 ps, 2      34.82 ps, 0
                                               pins over 60     pins over 60
data slew, worst (limit 320 ps)                372.8 ps (SS),   279.7 ps (SS),
                                               3 pins over      0 pins over
static drop, VDD / VSS (limit 2.4%)            1.44% / 1.57%    1.46% / 1.60%
power, workload at TT                          95.91 mW         95.92 mW
cells, buffers and ties aside                  150,830          150,830
routing violations                             0                0
=============================================  ===============  ===============

Every group passed but goals: lock, size, design, structure, bench (15 of
15), placement, coverage (99.725% of lines, 99.111% of branches), equiv,
mutants (30 of 30, and 20 of 20 in control logic), gatesim (22 of 22),
grid, drc, rtl, power, lvs, macros, electrical, parasitics, slack (36 of
36 items), corners, crossings, ir, exceptions, constrained, clocks and
sdc. ``goals`` is open on the three throughput goals, which stay on their
pending rows (0.9887 tile-jobs, 0.9887 completions and 253.12 bits a
cycle); the head latency (4 cycles) and the die area pass.

The worst setup path is still the scoreboard's ready loop
(``u_scoreboard.compare_masks_q[25]`` to ``g_entry[29].u_entry.ready``),
and the worst hold path at FF a scan input of scoreboard entry 33
(``wait_q[47]`` to ``wait_q[46]/SI``). The worst clock pin slew is at
``u_scoreboard.g_entry[29].u_entry.wait_q[9]/CLK``; the crossing's
registers behind their own buffers no longer stand out. The worst data
slew is ``_194256_/B`` at SS, 279.7 ps.

Own checks
----------

``make -k own-checks`` on this database at d6dc7d2, beside the sign-off
run:

- scan: 17 chains (15 of 2,083 flops and one of 2,069 on clk, one of 283
  on hclk, 33,597 in all) return their patterns; reset: 4 runs with no
  unknown control;
- SLVT share 3.03% of the standard cells;
- utilization 58.07% over the L-shaped core;
- power at TT with extracted parasitics: workload 82.69 mW, idle 9.9% and
  partial 34.6% of it (limits 15% and 40%);
- clock insertion: fails at SS, clk mean 634.2 ps against 400 (1st to 99th
  percentile 613.6 to 671.3 ps, port registers -26.8 to +25.7 ps around the
  mean); passes at FF (377.7 ps). The pending row ``clock-insertion`` holds
  it. Run again at TT alone (``make clock-insertion
  CLOCK_INSERTION_CORNERS=TT``): 470.5 ps.

Hand-off views and IR report
----------------------------

``make views`` on this database at d6dc7d2 passed: the abstract, GDS,
hand-off constraints (every port and the design's slack within 5 ps of the
project's constraints) and timing model checks. Its clock reference
session, with SS, TT and FF loaded at once, read the clk mean in the
function mode at 634.2, 467.2 and 371.4 ps; the clock insertion check, one
corner a session, reads 634.2, 470.5 and 377.7 ps, and the same reference
script with TT alone read 470.5 ps: with several corners in one session
the arrivals mix the corners at TT and FF. From 55afb54 on the
reference pins come from one session a corner, and ``make views-sdc
views-liberty`` on this database read the means of the clock insertion
check at every corner, chose a pin within 0.6 ps of the mean in the
function mode, and passed the hand-off constraints' and the timing models'
checks again.

``make ir-report`` (sign-off's power and ir groups again, 4 threads):
1.465% on VDD and 1.599% on VSS at the workload's 95.92 mW, 1.831% and
1.998% at 1.25 times that power against 3%; the worst places are M1 pins
at (92.5, 148.8) and (92.5, 149.0) um, beside core 6's slice clock buffer
``clkbuf_1_0_0_g_core[6].u_prefetch.slice_clk``.
