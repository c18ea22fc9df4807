p6: the frozen outline, clock nets off M2 and M3
================================================

The sixth run takes the frozen RTL (63ea86d) on the outline set at freeze,
286.20 um (f528d4e), with two global route changes from run p5's and p3's
reports: clock nets route on M4 to M7 only, and M2 keeps 40% of its tracks
back from global route (both in ``flow/route/grt_prepare.tcl``). Its
global route ran with the route files of 398b3eb. It did not end:
the machine was shut down during its global route, and its results went
with it. Run p7 repeats it with the same inputs up to the clock tree.

.. image:: images/p6-placed.png
   :width: 600

==============================================  ===========  ===========
figure                                          p5           p6
==============================================  ===========  ===========
outline (um)                                    284.04       286.20
utilization over the L, placed                  53.73%       52.91%
setup WNS placed, ideal clocks, slow corner     +4.7 ps      +3.1 ps
setup TNS placed                                0            0
setup WNS after the tree, before its repair     -66.9 ps     -70.0 ps
setup WNS after the tree's repair               +0.2 ps      +0.3 ps
hold endpoints under 8 ps after the tree        3,086        3,482
hold buffers after the tree                     6,372        7,164
overflow at the fifth extra global route        23,404       5,978
iteration
overflow at the 21st extra iteration            \-           427
==============================================  ===========  ===========

Checks on the placed database
-----------------------------

``make check-floorplan`` passed on ``3_place.odb``. ``signoff run
--early`` on the same database gave PARTIAL, with the groups lock,
placement, exceptions, constrained and sdc passing; the others need a
later stage.

Global route
------------

With the clock nets above M3, the overflow at the fifth extra iteration
fell to a quarter of p5's, and what was left after 21 iterations sat at
the notch's inner corner, as in p5. The stock limit is 30 iterations, and
whether that was enough is not known: the run stopped at the 21st. Run p7
gives global route 50.

Not reached
-----------

The global route's timing and hold figures, detailed routing, the GDS and
the sign-off run.
