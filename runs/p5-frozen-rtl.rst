p5: the frozen RTL through global route
=======================================

The fifth run takes the RTL as frozen (63ea86d): the clock gates of run p4
and the scoreboard's retire flag registered ahead of the entry gates. Two
flow changes came from p4's reports: each scan chain begins and ends at its
flop nearest its scan ports (98ee7f6), and the SRAMs beside the notch leave
channels along its edges (9cc4b2a): the reorder pair 12 um below the
notch's horizontal edge, the descriptor pair 11.5 um from its vertical edge.
The outline stayed at 284.04 um. The run shared the machine with run p3's
detailed route until its global route.

.. image:: images/p5-placed.png
   :width: 600

==============================================  ===========  ===========
figure                                          p4           p5
==============================================  ===========  ===========
cells after synthesis                           160,077      159,982
cell area after synthesis (um2)                 29,454       29,454
utilization over the L, placed                  \-           53.73%
setup WNS placed, ideal clocks, slow corner     +3.5 ps      +4.7 ps
setup WNS after the tree, before its repair     \-           -66.9 ps
setup WNS after the tree's repair               +0.6 ps      +0.2 ps
hold endpoints under 8 ps after the tree        3,438        3,086
hold buffers after the tree                     7,548        6,372
extra global route iterations to no overflow    27           29
global route resources used (M2 to M7)          27.7%        25.9%
wire length after global route                  1,577,559    1,482,744
setup WNS at global route, before its repair    -459.4 ps    -266.5 ps
setup WNS at global route, after its repair     -186.5 ps    -9.6 ps
setup TNS at global route, after its repair     -24.3 ns     -24.1 ps
hold WNS at global route, fast corner           \-           -134.2 ps
==============================================  ===========  ===========

The last three rows come from the stage's own report after the repair and
the incremental route (``5_grt_repair.rpt``); the repair's own log ended at
+0.456 ps before the incremental route.

Scan chain ends
---------------

On p5's global placement the chains begin 16 to 331 um and end 20 to 266 um
from their ports, and 135,945 um of chain wire in all. Chains cut from the
bottom of the serpentine lie far from the ports on the top edge whatever
flop ends them, so the first three chains still end more than 220 um away.
No scan port path was among the worst at global route.

Global route
------------

The overflow fell from 23,404 at the fifth extra iteration to 235 at the
twentieth, and what was left sat at the notch's inner corner, where global
route cells that straddle the edge of the notch have no capacity::

    violation type: Horizontal congestion
        srcs: net:_003364_ net:clknet_3_2__leaf_u_scoreboard.g_entry\[3\].u_entry.entry_clk ...
        comment: capacity:0 usage:9 overflow:9
        bbox = (141.9300, 142.5000) - (142.5000, 143.0700) on Layer -

In p4 the overflow had covered the strips between the SRAMs and the notch's
edges (69,407 at the fifth iteration). The channels removed that, and the
setup loss at global route fell from 460 ps to 270 ps, which the repair
then closed but for two scoreboard wake paths::

    Startpoint: u_scoreboard.compare_masks_q[40]$_DFF_P_
    Endpoint: u_scoreboard.g_entry[31].u_entry.ready$_SDFF_PP0_
                    -9.6   slack (VIOLATED)

The entry gates' enables, which led p4's misses, are no longer among the
worst paths: the enable now comes from the registered retire flag.

Hold at global route
--------------------

Hold was repaired after the tree to an 8 ps margin and is not repaired at
global route. The stage's report gives -134.2 ps inside one scoreboard
entry, between two counters behind the same gate::

    285.1  285.1   clock network delay (propagated)    launch, unparsed_q[8]
    481.4  481.4   clock network delay (propagated)    capture, unparsed_q[11]
    -134.2   slack (VIOLATED)

The same path with the tree's M5 wire estimate has 47 ps of skew and +21.3
ps of slack. The entries' gated clock nets are among the nets in the
corner's overflow, and global route put them on M2 and M3, whose resistance
is several times that of M5. The next run routes clock nets on M4 to M7
(flow/route/grt_prepare.tcl).

Checks on the global route database
-----------------------------------

=============================  ================================================
check                          result
=============================  ================================================
``make slvt-check``            passed: 4.41% of standard cells are SLVT
``make utilization-check``     56.64% over the L, with the tree and 6,372
                               hold buffers
``make scan-check``            failed first: the repair had sized one scan
                               flop to ``SDFHx2``, which the check's cell
                               models lacked. With models for every size
                               (1cf9193) it passed: 17 chains (16 of 2,005
                               flops on ``clk``, 283 on ``hclk``) return their
                               patterns, shifted in 183 s
``make reset-check``           passed on the frozen RTL and on p5's
                               synthesized netlist (4 runs)
=============================  ================================================

Outline at RTL freeze
---------------------

The 31,853 um2 of standard cells, taps and SRAMs that p5 placed fill 53.73%
of the 284.04 um outline's L-shaped core. The outline for 53% has a side of
286.20 um (52.9%), which the next run takes, as the plan's RTL freeze
section gives.
