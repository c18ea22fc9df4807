Run p31: far registers' leaf nets split whole
=============================================

``make finish`` on 8 threads (detailed routing on 14), from a copy of run
p29's build folder: synthesis to placement were kept and the flow ran
again from the clock tree. One change from run p29, made for run p29's
clock pin slew miss (two crossing registers 68 to 70 um from their leaf,
61.70 and 61.52 ps at TT against 60): ``clock_balance::split_leaves``
also split every leaf net with a register more than 30 um from its
driver, whatever its estimated slew, into clusters of 12 um behind new
buffers. The change was not kept (Decision, below), so no commit holds
it; the flow was otherwise run p29's (1ffb6b5).

Figures
-------

From the stage logs and reports in build/flow (``5_grt_repair.rpt``,
``5_3_routed.rpt``, ``clock_vt.rpt``, ``vt_swap.rpt``):

=============================================  ===============  ===============
figure                                         run p29          run p31
=============================================  ===============  ===============
clk leaf nets split, buffers                   \-               13, 28
clock balance: clk group means at SS           660.7 to         663.4 to
                                               700.4 ps         700.1 ps
chain buffers after the clk and hclk balance   2,518            2,509
worst estimated clock pin slew, clk            49.2 ps          35.7 ps
hold buffers, tree stage                       9,462            9,840
global route overflow                          0 (26.90% used)  0 (26.95% used)
slew repair at global route                    656 buffers      675 buffers
hold buffers, global route repair              1,097            1,014
global route: setup / hold after the repair    -19.1 / +3.9 ps  -2.1 / -18.8 ps
detailed route violations by iteration         52,034, 5,642,   51,275, 5,779,
                                               3,472, 84, 4,    3,379, 43, 14,
                                               3, 3, 0          12, 12, 0
routed report (5_3): setup / hold              -23.98 / -9.28   -15.09 / -12.90
clock ECO swaps                                63               104
clock ECO: worst port register offset after    +47.7 ps (SS)    +47.0 ps (FF)
worst clock pin slew after the clock ECO, SS   66.0 ps          39.5 ps
data ECO swaps (setup, hold, slew)             491 (31, 459,    602 (0, 600,
                                               1)               2)
after the ECO: setup at SS                     +3.72 ps         -15.11 ps
after the ECO: hold at FF / TT / SS            +2.14 / +12.43   -3.36 / +11.37
                                               / +22.10 ps      / +22.36 ps
=============================================  ===============  ===============

The split mended the clock pin slew: the worst clock pin at SS after the
clock ECO read 39.5 ps, where run p29's read 66.0 ps. Run p29's data slew
miss, ``net21228``, was buffered by this run's global route repair.

The data ECO's one cap of 600 swaps went to its first hold pass, on
paths under its 8 ps aim (hold at FF stayed at -3.36 ps from the first
round on), so it made no setup pass, and 19 pins were left over 90% of
their slew limit.

Hold at global route
--------------------

The global route repair left hold at -18.8 ps inside scoreboard entry 33
(``u_scoreboard.g_entry[33].u_entry.wait_q[37]/SI``). Read in OpenROAD
sessions outside the flow, at FF, on the tree stage's database
(placement parasitics, clock wires estimated on M5) and on the global
route database (global route parasitics): the entry's clock arrivals
spread from 388.6 to 406.8 ps on the first and from 390.0 to 458.6 ps on
the second. The registers of leaves ``clkbuf_3_2__f``, ``3_3__f`` and
``3_6__f`` of the entry's gated clock came 47 to 57 ps later, those of
``3_1__f`` 21 ps later. The entry's clock gate sits at (166.9, 141.8) um,
just below the notch's inner corner, and its registers lie on both sides
of the corner: the net from ``clkbuf_2_3_0`` at (174.7, 140.9) um to the
chain buffer in front of ``clkbuf_3_6__f`` at (141.0, 190.3) um has a
half perimeter of 114.1 um and a global route of 222.9 um, and the gate's
own input net 46.7 and 128.2 um. None of the three late leaves was split;
the loss comes from clock nets round the notch's corner that the tree
stage's estimate reads as straight, which a new tree can meet in any run.

Pictures
--------

.. image:: images/p31-routed.png
   :width: 600

The routed block (the flow's final picture).

.. image:: images/p31-congestion.png
   :width: 600

Global route congestion (the flow's final picture).

Decision
--------

Run p31 is not signed off: setup and hold miss after the final stage.
Whole-net splitting is not kept, since it put a level more in front of
every register of 13 leaf nets for 8 far registers. Run p32 hangs only
the registers that stay far from their leaf behind buffers of their own,
beside their leaf, and caps the data ECO for each repair pass, not for
the whole ECO.

Stage times (elapsed, from the flow's log): clock tree 17 min, global route
with its repair 42, detailed route 37, final stages with both ECOs 41.
