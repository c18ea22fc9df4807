p7: run p6 again, lost at the global route's repair
====================================================

Run p7 repeats run p6 on a new machine, whose build folder started empty,
from the frozen RTL (63ea86d) and the same front and clock tree inputs
(main at 1115142). Two route settings were new: global route got 50
congestion iterations in place of the stock 30, and detailed route was to
stop after three iterations. Each stage ran with 8 threads; testbench runs
on four cores shared the machine during placement.

Up to the clock tree, p7 gave p6's figures to the last digit, as it should
at a fixed thread count: 159,982 cells and 29,453.9 um2 after synthesis,
+3.1 ps placed, 3,482 hold endpoints and 7,164 hold buffers after the tree.
The layout is the one in ``images/p6-placed.png``.

==============================================  ===========  ===========
figure                                          p5           p7
==============================================  ===========  ===========
setup WNS placed, ideal clocks, slow corner     +4.7 ps      +3.1 ps
hold WNS placed, ideal clocks, fast corner      \-           -12.5 ps
setup WNS after the tree's repair               +0.2 ps      +0.3 ps
hold WNS after the tree's repair                \-           +5.2 ps
hold buffers after the tree                     6,372        7,164
extra global route iterations to no overflow    29           29
global route resources used (M2 to M7)          25.9%        26.75%
wire length after global route (um)             1,482,744    1,498,606
setup WNS at global route, before its repair    -266.5 ps    -291.4 ps
setup WNS at global route, after its repair     -9.6 ps      -47.3 ps
==============================================  ===========  ===========

The placed and tree figures come from ``3_place_repair.rpt`` and
``4_cts_repair.rpt``; the global route figures from the stage's log.

Stage times
-----------

Synthesis 9 minutes, floorplan and placement 33 (global placement 20),
clock tree 28, global route 1 h 43 min: pin access 19 minutes, the route
itself 24, and the setup repair 44.

Global route
------------

Overflow, summed over each congestion report, fell from 5,978 at the fifth
extra iteration to 1,685, 641, 427 and 220 at the 10th to 25th, and was
gone after the 29th. The reports of the 10th to 25th iterations name only
global route cells within 2.3 um of the die's inner corner on the notch's
side, mostly outside the die, with a capacity of 0 or 1; the nets named are the scoreboard entries' clock
and enable nets and others between the two legs::

    violation type: Vertical congestion
        srcs: net:_001642_ net:_020251_ net:_076643_ net:net19732 net:clknet_2_0_0_u_scoreboard.g_entry\[16\].u_entry.entry_clk ...
        comment: capacity:1 usage:206 overflow:205
        bbox = (143.0700, 143.0700) - (143.6400, 143.6400) on Layer -

Usage by layer at the end shows the low layers doing the work::

    Layer         Resource        Demand        Usage (%)
    M2              986896        469950           47.62%
    M3             1834770        832577           45.38%
    M4             1406096        393524           27.99%
    M5             1431639        242330           16.93%
    M6              998789         88447            8.86%
    M7             1012981         25415            2.51%

The repair at global route took setup from -291.4 to -47.3 ps in 1,018
passes, with 147 buffers inserted, 523 cells resized (355 of them to
another threshold voltage), 8 cloned and 18 buffers removed, and ended with
RSZ-0062 (not all violations repaired). Every worst path ended at a
scoreboard entry's ``ready`` flop or the scoreboard's ``mismatch_any_q``.
After the detailed placement of the repaired cells, the incremental route
of the changed nets stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.
    Elapsed time: 1:42:56[h:]min:sec. ... Peak memory: 5338060KB.

The stage writes its database only at its end, so nothing of it was kept,
and detailed routing, the GDS and the sign-off run were not reached.

What changed for the next run
-----------------------------

- The incremental route after the repair now keeps the database with any
  overflow that is left, and writes it to ``congestion_post_repair.rpt``;
  detailed routing takes it on.
- Detailed route stops after two iterations, so that the final stage fits
  in a working session.

Neither removes the cause. Two global route probes afterwards (global route
alone for 10 extra iterations, without pin access, on p7's clock tree
database and on a copy of it with the SRAMs moved) found it in the clock
tree's root nets. Each root net keeps the tree's non-default rule (double
spacing), and counts 200 of overflow in every global route cell with no
capacity that it crosses. In p7's own reports, 5,278 of the 5,978 overflow at the
fifth iteration and 1,630 of the 1,685 at the tenth lie in cells that such
a net crosses, and from the 15th on nearly all of it is one corner cell on
the root of ``u_scoreboard.g_entry[33].u_entry.entry_clk``. Three root nets
span the corner (``u_crossing.sent_clk``, ``u_register_file.gated_hclk``
and ``u_scoreboard.registration_clk``). The probe on p7's database read
10,570 at the fifth iteration. Global route took the rule off one root net
itself after the ninth (GRT-0273), and its second pass then reached no
overflow after six iterations.

With the reorder pair one pair width further right and the descriptor pair
51 um further up, the probe found no overflow after the second iteration,
but mostly because the placer then put those clock gates elsewhere, and
the reorder SRAMs broke the floorplan rule that keeps them within 40 um of
the notch. That change was not taken. The next global route takes the
non-default rule off the clock root nets before it routes.
