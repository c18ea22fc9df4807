Run p29: the clock tree without dummy loads, and the clock tree ECO
===================================================================

``make finish`` on 8 threads (detailed routing on 14), from run p28's build
folder: synthesis to placement were kept, since their inputs did not
change, and the flow ran again from the clock tree. Two changes from run
p28 go into it:

- Clock tree (bc82cb0): the tree builder hangs no dummy loads on its leaves
  (``-dont_use_dummy_load`` in ``flow/back.mk``). Run p27's tree had 2,839
  of them; one lay 68 um from its leaf buffer across the descriptor SRAMs
  and set the clock slew of run p27's worst pins (run p30's record).
- Final stage (bc18baf): the clock tree ECO of ``flow/final/clock_vt.tcl``
  ahead of the data ECO (run p30's record).

The flow was stopped once after the fill step, while the first final stage
had only begun, so that the final stage ran with the clock tree ECO in it;
the final group's inputs had changed, so ``make finish`` redid stage 6
alone.

Figures
-------

From the stage logs and reports in build/flow (``4_cts_repair.rpt``,
``5_grt_repair.rpt``, ``5_3_routed.rpt``, ``clock_vt.rpt``, ``vt_swap.rpt``):

=============================================  ===============  ===============
figure                                         run p27          run p29
=============================================  ===============  ===============
cells synthesized                              167,334          167,334
placement, setup at SS, ideal clocks           +6.9 ps          +6.9 ps
dummy loads in the tree                        2,839            0
clock balance: clk group means at SS           668.6 to         660.7 to
                                               708.7 ps         700.4 ps
chain buffers after the clk and hclk balance   2,074            2,518
clk pins over 30 um from their leaf, moved     86, 63           76, 61
hold buffers, tree stage                       9,540            9,462
tree stage after repair: setup / hold          +0.5 / +3.9 ps   -0.0 / +7.3 ps
global route overflow                          0 (27.09% used)  0 (26.90% used)
slew repair at global route                    703 buffers      656 buffers
hold buffers, global route repair              1,028            1,097
global route: setup / hold after the repair    -9.0 / +7.0 ps   -19.1 / +3.9 ps
detailed route violations by iteration         52,752, 5,670,   52,034, 5,642,
                                               3,431, 58, 7,    3,472, 84, 4,
                                               7, 0             3, 3, 0
routed report (5_3): setup / hold              -36.86 / -17.31  -23.98 / -9.28
clock ECO: worst port register offset before   \-               +76.2 ps (SS)
clock ECO swaps (branches, slew)               \-               63 (62, 1)
clock ECO: worst port register offset after    \-               +47.7 ps (SS)
data ECO swaps (setup, hold, slew)             500              491 (31, 459,
                                                                1)
after the ECO: setup at SS                     +6.55 ps         +3.72 ps
after the ECO: hold at FF / TT / SS            +2.89 / +12.30   +2.14 / +12.43
                                               / +17.52 ps      / +22.10 ps
=============================================  ===============  ===============

Without the dummy loads the leaves are lighter, and the balancing put 444
more chain buffers in front of the early branches than in run p27.

The worst setup path is the scoreboard's ready loop, as in run p27: at
global route ``g_entry[3].u_entry.ready`` (-19.1 ps), routed -23.98 ps
(TNS -141.29 ps on the ten ready terms and ``mismatch_any_q``). The data
ECO took it to +3.72 ps in 20 rounds of one swap each.

The clock tree ECO read 1,581 port registers. The crossing's ``sent_clk``
branch was again the latest, at +76.2 ps at SS (run p27: +79.5 ps), since
its clock gate and its root net at the notch's inner corner are placed and
routed as before. The ECO swapped the branch below ``clkbuf_leaf_49_clk``
(43 cells, the gate, its tree and the six chain buffers in front of it)
and then the branch of scoreboard entry 5's gate (19 cells), which left
the worst port register at +47.7 ps at SS
(``u_scoreboard.g_entry[40].u_entry.wait_q[9]``) against 62.5. One leaf
buffer was swapped for slew: ``clkbuf_2_0__f_u_crossing.job_clk``, whose
registers ``u_crossing.job_count_q[13]`` and ``[11]`` lie 70.1 and 67.9 um
away; the pin went from 68.7 to 66.0 ps at SS.

Clock pin slew at TT on the final database, read outside the flow with the
final stage's parasitics (``6_final.spef``) and the typical libraries:
``job_count_q[13]`` 61.70 ps and ``job_count_q[11]`` 61.52 ps, against 60;
no other register clock pin is over 50 ps. The clock tree stage had left
both 68 to 70 um from their leaf, since their gated branch (32 registers)
has no nearer leaf, and its placement estimate read that net's slew under
its 50 ps split limit. The cure needs a new clock tree.

Stage times (elapsed, from the flow's log): clock tree 15 min, global route
with its repair 33, detailed route 30, fill step with the routed report 3,
final stages with both ECOs 37 (8 of them to find the port registers).
Detailed routing peaked at 27.4 GB.

Pictures
--------

.. image:: images/p29-routed.png
   :width: 600

The routed block (the flow's final picture).

.. image:: images/p29-congestion.png
   :width: 600

Global route congestion (the flow's final picture).

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --record`` on this
database, both modes and every corner, 12 threads, at 2c90615 (4,706 s).
Its last line::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 25 passed; failed:
    clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=============================================  ===============  ===============
figure (sign-off)                              run p27          run p29
=============================================  ===============  ===============
setup at SS (function mode)                    +6.55 ps         +3.72 ps
hold at FF / TT / SS (both modes)              +2.18 / +5.43    +2.14 / +12.43
                                               / -1.05 ps       / +22.10 ps
port registers, worst offset from the clk      79.5 / 71.2 /    47.6 / 42.9 /
mean at SS / TT / FF                           64.7 ps          47.6 ps
clock pin slew at TT, worst                    78.93 ps, 7      61.70 ps, 2
                                               pins over 60     pins over 60
data slew, worst (limit 320 ps)                306.6 ps (FF)    372.8 ps (SS),
                                                                3 pins over
static drop, VDD / VSS (limit 2.4%)            1.49% / 1.50%    1.44% / 1.57%
power, workload at TT                          97.93 mW         95.91 mW
cells, buffers and ties aside                  150,830          150,830
routing violations                             0                0
=============================================  ===============  ===============

Passed: every function group (bench 15 of 15, coverage, mutants, gatesim
22 of 22, equivalence), slack (36 of 36 items), corners, ir, power, lvs,
drc, routing, crossings, sdc, constrained and exceptions, and the port
register items of clocks, at every corner in both modes. Failed:

- ``clocks``: ``slew/func/TT`` and ``slew/shift/TT``, 61.697 ps at
  ``u_crossing.job_count_q[13]/CLK``, 2 of 33,604 pins over 60; the other
  is ``job_count_q[11]`` (61.52 ps with the final stage's parasitics,
  above).
- ``electrical``: data slew at every corner in both modes, 3 pins of one
  net over 320 ps: 372.8 ps at SS, 348.6 ps at TT and 336.9 ps at FF at
  ``_194258_/B``, ``_194257_/A`` and ``_286312_/B``. Read on the final
  database with the final stage's parasitics (outside the flow): the net
  ``net21228`` runs from the placement repair's buffer ``place21229``
  (BUFx3, SLVT after the data ECO) at (140.6, 179.8) um, beside the notch's
  vertical edge, to its three loads at (210 to 215, 117 to 120) um, round
  the notch's inner corner; the buffer's output reads 158 ps. The global
  route repair, which buffers for slew 30% under the limit, did not take
  that net, and the data ECO found no swap that brings it under; only a
  buffer on the net, before detailed routing, mends it.
- ``goals``: the three throughput goals, open on their pending rows.

Own checks
----------

``make -k own-checks`` on this database at 2c90615, beside another
flow run's detailed route:

- scan: 17 chains return their patterns; reset: 4 runs with no unknown
  control;
- SLVT share 3.05% of the standard cells (run p27: 3.95%, with the dummy
  loads);
- utilization 58.06% over the L-shaped core;
- power at TT with extracted parasitics: workload 82.68 mW, idle 9.9% and
  partial 34.6% of it (limits 15% and 40%);
- clock insertion: fails at SS, clk mean 630.8 ps against 400 (1st to 99th
  percentile 607.7 to 667.7 ps, port registers -28.7 to +21.7 ps around the
  mean); passes at FF (375.7 ps). The pending row ``clock-insertion`` holds
  it.

Not run on this database: ``make views`` and ``make ir-report``.
