Run p30: run p27's route, final stages again with the clock tree ECO
=====================================================================

Run p27's sign-off missed two clock bars (``clocks``):

- ``port_skew/func/SS/clk``: two port registers arrive 79.5 ps after the
  clk mean at SS (71.2 ps at TT, 64.7 ps at FF), against 62.5 ps (5% of the
  period). Both are scan chain ends of the crossing's snapshot registers
  (``u_crossing.snapshot_record_count[23]`` drives ``scan_out[5]``).
- ``slew/func/TT``: 7 register clock pins over 60 ps at TT, the worst
  78.93 ps at ``u_scoreboard.g_entry[31].u_entry.wait_q[21]/CLK``.

Cause
-----

Read on run p28's final database (run p27's route) with sign-off's
extraction, in OpenROAD sessions outside the flow:

- The crossing's whole ``sent_clk`` branch (its clock gate and 27 BUFx12)
  arrives 75 to 80 ps after the mean at SS. Its gate sits at the notch's
  inner corner, at (149.4, 141.8) um, and the root net from its first
  buffer to the two next ones was routed about 180 um long: down to
  y = 80 um on M7, and round the scoreboard's descriptor SRAMs by
  x = 123 um on M5 and M6, where the straight way is under 40 um. That net
  alone takes 98 ps at TT from the first buffer to the second. The clock
  tree stage, which reads clock wires as estimated on M5, had read the
  branch as early and had put six chain buffers (``clkbal_1238`` to
  ``clkbal_1244``) in front of it.
- The slow clock pins of ``g_entry[31]`` share one leaf net with the tree
  builder's dummy load ``clkload529`` (INVx4, SLVT), which lay 68 um from
  its leaf buffer, across the descriptor SRAMs; that branch of the net was
  routed about 155 um long, by x = 102 um. Its wire, not the buffer, sets
  the slew: the buffer's output reads 19.9 ps at TT and its registers
  4 to 9 um away read up to 78.9 ps. The tree had 2,839 such dummy loads.

Swapping the ``sent_clk`` branch to SLVT in a probe (same sessions) brought
its registers 35.2 ps earlier at SS and 21.4 ps at TT; swapping the
``g_entry[31]`` leaf buffer took its worst pin only from 78.9 to 75.8 ps at
TT, since the wire sets that slew.

Changes
-------

- ``flow/final/clock_vt.tcl`` (commit bc18baf): a threshold voltage ECO on
  the clock tree, in the final stage ahead of the data ECO. It finds the
  port registers (1,581 here, against sign-off's 1,300 for clk and 279 for
  hclk), and for a late one over 80% of the limit swaps one flavor faster
  the whole branch below the highest tree cell whose registers all arrive
  at or after the mean; a leaf buffer that drives a clock pin over 55 ps
  at the worst corner swaps too. The data ECO then mends the hold and
  setup that the moved arrivals change.
- The dummy loads are left to the next clock tree (run p29): the ECO
  cannot take a wire off.

Run p30 is the final stages alone on a copy of run p28's build folder:
``make finish`` redid stage 6 only.

Figures
-------

From ``clock_vt.rpt``, ``vt_swap.rpt`` and the final stage's log:

=============================================  ===============  ===============
figure                                         run p28          run p30
=============================================  ===============  ===============
clock ECO: worst port register offset          \-               +79.5 ps (SS)
before                                                          
clock ECO swaps (branch, slew)                 \-               40 (36, 4)
clock ECO: worst port register offset after    \-               +51.5 ps (FF)
clock pin slew, worst corner (SS), before /    \-               90.8 / 85.5 ps
after
before the data ECO: setup at SS               -36.86 ps        -36.88 ps
before the data ECO: hold at SS / FF / TT      -2.05 / -17.31   -1.96 / -2.96
                                               / -4.89 ps       / +4.58 ps
data ECO swaps (setup, hold, slew)             503 (23, 492,    433 (17, 414,
                                               2)               2)
after the ECO: setup at SS                     +6.55 ps         +6.53 ps
after the ECO: hold at SS / FF / TT            +3.67 / +2.90    +3.74 / +5.61
                                               / +9.04 ps       / +8.52 ps
=============================================  ===============  ===============

The ECO's port register offsets are read with sign-off's helper for port
budgets, and before the swaps they gave sign-off's figure to the tenth of a
ps (79.5 ps at SS, same register). The final stage took 32 minutes, 8 of
them for finding the port registers.

Decision
--------

The clock ECO stays in the flow. Run p30 is not signed off: its worst
clock pin slew (85.5 ps at SS; 75.8 ps at TT in the probe with the same
swap) still misses 60 ps, and only a tree without the far dummy load mends it,
which run p29 builds.
