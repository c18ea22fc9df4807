p3: first full pass
===================

The third run takes the RTL of 91170f2 (48 scoreboard entries, the
reorderer's shortened head path of 1e502bb) through the whole flow: the
same floorplan as p2, placement, the clock tree from the project's own
hooks, global and detailed routing, fill and the GDS. The flow's inputs
were split into a front group (synthesis to placement) and a back group
(the clock tree on) first, so that clock tree and routing changes redo only
the later stages.

Synthesis and placement
-----------------------

============================  ==========  ==========
figure                        p2          p3
============================  ==========  ==========
cells after synthesis         160,146     159,413
cell area after synthesis     29,463      29,385
placed cells, taps left out   153,009     152,033
setup WNS, slow corner        +5.3 ps     +21.6 ps
setup TNS                     0           0
hold WNS, ideal clocks        -12.3 ps    -12.3 ps
utilization over the L        53.7%       53.5%
============================  ==========  ==========

The reorderer path that was worst in p2 has left the top of the list. The
worst path now runs from the reader's bin offer through the distributor's
tile-affinity compare to its bin table, 17 cells deep::

    Startpoint: u_reader.bin_offer_tile[9]
    Endpoint:   u_distributor.bin_tile_q[708]
      1156.6   data arrival time
      1178.2   data required time
        21.6   slack (MET)

The floorplan check passed on the placed database
(``make check-floorplan``: 53.5% over the L, 32,408 scan flops on 17
chains). Its new supply rule failed on a copy with one cell's VDD pin
disconnected, and its new die rule on a copy with one SRAM moved past the
right edge. ``signoff run --early`` on the placed database passed lock,
placement, exceptions, constrained and sdc.

.. image:: images/p3-placed.png
   :width: 600

Clock tree, first attempt
-------------------------

The first attempt hung each SRAM's clock pin, after the tree, on the leaf
net with the most of its wrapper's input registers, and read the
constraints again with the tree built. Hold repair then began with::

    [INFO RSZ-0046] Found 29801 endpoints with hold violations.
    0 | ... | -248.042 | -136633.094 | g_core[7].u_prefetch.core_cmd_data[60]/SE

and after 4,800 iterations and 6,237 buffers still stood at -167 ps on an
SRAM's ``we_in``, so the run was stopped. A probe session rebuilt the tree
on the placed database and reported the worst hold paths at the fast
corner. Two causes stood out:

- The leaf chosen for ``u_reorderer.u_bank0`` had 6 of the wrapper's 74
  registers, and its buffer lay far from the macro's clock pin: the wire
  from ``clkbuf_leaf_80`` to the pin took 222.5 ps, and ``we_in`` missed
  hold by 220.6 ps.
- ``scan_en`` has input delays on both clocks. The timer held each
  ``clk`` flop's SE pin to ``hclk``'s arrival (136.6 ps at the fast
  corner) against the flop's own clock at 334.4 ps: -176.5 ps on every
  scan flop.

Register clock arrivals at the slow corner lay between about 500 and
577 ps, with the clock gates' own clock pins at 222 ps. The tree is deep
(BUFx12 throughout, six to eight levels to a gated flop).

The fix (93ef6ee): each SRAM clock pin now joins the wrapper leaf whose
buffer lies nearest the pin, and the flow repairs no hold path from
``scan_en``, which sign-off holds constant in both modes.

Clock tree
----------

The second attempt took each SRAM's clock pin to the nearest wrapper leaf:
3.7 to 12 um from the pin for ten SRAMs, but 28.3 um for
``u_reorderer.u_bank0`` and 76.2 um for ``u_bank1``, whose wrapper
registers lie away from the macros' pin edges. With a 20 ps hold margin,
29,353 endpoints still asked for repair, nearly all of them scan inputs right
behind a neighbour's QN, so that attempt was stopped too and the stages
after the tree now repair hold to 8 ps (b401b29). The third attempt
finished:

=============================================  ==========
figure                                         value
=============================================  ==========
balancing buffers from the tree builder        43
register clock arrival, slow corner            about 460 to 580 ps
setup WNS after repair, slow corner            +6.9 ps
setup TNS                                      0
hold endpoints under 8 ps before repair        10,042
hold buffers inserted                          11,442
hold WNS after repair, slow corner             -52.5 ps
hold TNS after repair                          -25,758 ps
=============================================  ==========

Hold repair stopped with ``RSZ-0064 Unable to repair all hold checks within
margin``. The worst remaining miss is a scan input whose chain neighbour is
clocked 121 ps earlier: the neighbour sits behind a prefetcher's clock gate
(458.6 ps) and the receiving flop, a descriptor SRAM's wrapper register, on
the ungated register tree (579.7 ps)::

    Startpoint: g_core[4].u_prefetch.entry_beat_q[7][26]   (clock 458.6)
    Endpoint:   u_scoreboard.u_desc_high.write_data_q[50]/SI   (clock 579.7)
      548.8   data arrival time
      601.3   data required time
      -52.5   slack (VIOLATED)

The gated and ungated branches of ``clk`` are balanced only coarsely
(43 delay buffers), and stitching chains by location joins flops of
different branches, so scan inputs see the branches' skew. A probe session
on the clock tree database, with the platform's default clock wire
estimate, counted the remaining hold misses at the fast corner by pin:
2,522 scan inputs, 1,883 data inputs, and 267 SRAM inputs (232 of them
``wd_in``).

Global route
------------

Global routing on M2 to M7 found no overflow on any layer::

    Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M2     1242303   498573   40.13%     0 / 0 / 0
    M3     1804613   817212   45.28%     0 / 0 / 0
    M4     1381747   279696   20.24%     0 / 0 / 0
    M5     1407625   199203   14.15%     0 / 0 / 0
    M6      984308    53737    5.46%     0 / 0 / 0
    M7      998946     7841    0.78%     0 / 0 / 0
    Total  7819542  1856262   23.74%     0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1376067 um

The stock repair after global routing spent ten minutes on 300 hold
iterations of 4,543 endpoints, and was stopped. The stage now repairs
slew, capacitance and setup only, in its own hook (7f7d380). On global
route parasitics, setup went from -38.5 ps to +5.1 ps (TNS 0) at the slow
corner; hold stood at -57.9 ps at the fast corner. The worst setup path
runs through a scoreboard entry's ready logic; the worst hold path is a
scan input fed from a scoreboard entry clocked 100 ps earlier than the
receiving reorderer flop::

    Startpoint: u_scoreboard.g_entry[3].u_entry.wait_q[4]   (clock 281.0)
    Endpoint:   u_reorderer.position_q[1]/SI               (clock 381.6)
      327.8   data arrival time
      385.7   data required time
      -57.9   slack (VIOLATED)

Global route took 28 minutes, 14 of them in pin access.

Detailed route
--------------

Detailed routing started at 03:45 with eight threads, after 21 minutes of
pin access. The first iteration did not finish: the kernel killed the
router for want of memory at 80% of it, 1 h 34 min in::

    Completing 70% with 25490 violations.
    elapsed time = 00:51:34, memory = 43074.76 (MB).
    Completing 80% with 26330 violations.
    elapsed time = 01:02:43, memory = 44592.31 (MB).
    Command terminated by signal 9
    Out of memory: Killed process (openroad.bin) anon-rss:45776328kB

The machine has 47 GB. The router's memory grew with its violation count,
from 22.7 GB at 10% to 44.6 GB at 80%, and a second flow run (placement and
clock tree of another netlist, about 3 to 5 GB) shared the machine for the
last hour. The router saved nothing on the way, so the stage starts again
from the global route database.

A probe then ran the same stage on a copy of the global route database with
four threads instead of eight. Its memory at 10% of the first iteration was
22.0 GB (22.7 GB with eight threads), rising by about 1.5 GB a minute with no
violations yet, so the router's memory at this size does not follow its
thread count, and the first iteration needs more than the machine's 47 GB
whatever the threads. Through 40% of the iteration the probe matched the
eight-thread run's violation counts and memory step for step (34.3 GB at
20%, 34.7 GB at 40%), at about half its speed. The next attempt needs more memory (a swap file on
the local disk was tried and works here), a smaller routing problem, or
both.

A second attempt ran the stage again from the same global route database
with eight threads and a 32 GB swap file on the local disk (not part of the
project). The first iteration finished this time, in 97.9 minutes, with a
peak of 44.4 GB and 53,402 violations, most of them on M2::

    [INFO DRT-0199]   Number of violations = 53402.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   2391      0    611      0    180
    Metal Spacing      270      0   1250      0   3241      0    325
    Recheck             55      0  11372      0   7118      0   1285
    Short                0      2   4983    207   1266     43    258
    eolKeepOut           0      0  14667      0   1867      0    762
    [INFO DRT-0267] cpu time = 12:06:58, elapsed time = 01:37:54, memory = 41922.15 (MB), peak = 44442.09 (MB)

The second iteration cleared about 12,000 of them in its first 20%, but at
23 minutes for each 10% (with run p5's clock tree and global route sharing
the machine, and up to 12 GB in swap), the routing would have taken five to
six hours in all. The run was stopped there, because the RTL was about to
be frozen with the clock gates and a changed outline, which restart the
flow anyway. The next detailed route runs alone on 14 threads.

Fill, the final database and the GDS, the whole sign-off run and the
project's own checks on the final netlist were not reached.

Own checks on the global route database
---------------------------------------

With no final database, three of the project's own checks ran on the
global route database (``5_1_grt.odb``, clock tree and hold buffers in),
with the netlist written from it for the scan check:

=============================  ================================================
check                          result
=============================  ================================================
``make scan-check``            passed: 17 chains (16 of 2,005 to 2,008 flops on
                               ``clk``, 283 on ``hclk``) return their patterns,
                               3 min 14 s
``make slvt-check``            passed: 3.79% of standard cells are SLVT
``make utilization-check``     56.86% over the L, 3.86 points above the
                               planned 53% (clock tree and 11,442 hold buffers)
=============================  ================================================
