p9: global route with the clock rule off, stopped in its repair
===============================================================

Run p9 restarted from p7's clock tree database (main at 9e4276b) with two
changes from the probes of run p8: the tree's non-default rule was taken
off its 506 clock nets just before global route, and the repair after
global route was to repair hold as well as setup.

Global route itself changed as the probes said it would:

==============================================  ===========  ===========
figure                                          p8           p9
==============================================  ===========  ===========
overflow at the fifth extra iteration           5,978        28
extra iterations to no overflow                 29           8
global route time                               24 min       6 min 21 s
wire length after global route (um)             1,498,606    1,454,792
M2 / M3 / M4 used                               47.6 / 45.4  46.0 / 43.1
                                                / 28.0%      / 26.2%
setup WNS before the repair, slow corner        -291.4 ps    -101.9 ps
setup endpoints failing before the repair       218          181
==============================================  ===========  ===========

The repair of slew and capacitance then inserted 88 buffers in 45 nets.
The setup repair brought the worst slack to -60.7 ps within 124 passes,
and at its 330th pass, about 24 minutes in, the incremental route that it runs
stopped the stage::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (279, 197) usage=65535 limit=3400
    Error: global_route.tcl, 121 GRT-0229
    Elapsed time: 51:51.35[h:]min:sec. ... Peak memory: 5422080KB.

A usage of 65535 is a count that fell below zero. The cell named lies at
about (159, 112) um, not at the corner. Runs p7 and p8 repaired through
1,018 passes with the rule on and did not stop so. The stage kept nothing,
and the hold repair, detailed routing and the sign-off run were not
reached.

Fix for the next run
--------------------

The tree is now built without the rule (``-apply_ndr none`` in
``flow/back.mk``), so no net changes its rule between the tree and global
route, and the step that took it off before global route is gone. Run
p10 tried that, below.

The clock layer line in ``flow/route/grt_prepare.tcl`` repeats the
platform's own setting (its ``MIN_CLK_ROUTING_LAYER`` is M4), so runs p5
to p9 all routed clock nets with the same layer range. Run p5's reading
that entry clock nets lay on M2 and M3 was not checked against its guides.

Run p10: the tree built without the rule
----------------------------------------

Run p10 (main at 5af0a25) built the tree with ``-apply_ndr none`` and
global route without the removal step. The tree gave p7's figures (7,164
hold buffers, +0.3 ps setup and +5.2 ps hold), and global route gave p9's
to the last digit (8 extra iterations, 1,454,792 um, setup -101.9 ps before
the repair). The setup repair then stopped at the same 330th pass, with
the same line::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (279, 197) usage=65535 limit=3400

So the rule's removal was not the crash's cause. The fault lies in the
repair's incremental global route on this routing, and is still open. The
next step is to find the net that the 330th pass changes at that cell, or
to repair setup without the incremental route (estimated parasitics from
placement, then one global route).
