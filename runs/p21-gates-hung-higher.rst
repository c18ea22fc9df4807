Run p21: clock gates among their loads and hung higher in the trunk
===================================================================

Run p20 rebuilt main at 03e2068 with the flow of runs p18 and p19. Its tree
stage balanced every branch to 693.5 ps at SS (placement parasitics, clock
wires on M5, latest group of the first pass) with 1,991 BUFx4 chain buffers
on ``clk``, and the registers' mean clock arrival came to 638.1 ps at SS on
its tree database and 654.7 ps on its global route database
(``make clock-insertion``, midway between early and late arrival).

The deepest branches were the core slices. The placer puts each slice's
clock gate between its enable logic and its registers, and on run p20's
placement the gates of cores 4, 6 and 7 sat 216, 191 and 181 um from the
middle of their 2,013 registers (``g_core[4].u_prefetch.u_gate.u_icg`` at
(175.3, 69.9) um, its registers around (50.3, 161.2) um). The tree builder
hangs a gate on a leaf of its trunk like a register, so on a probe of the
tree stage (gates already moved) the slice gate of core 4 took its clock at
385 ps, after six trunk buffers that ran from (123, 104) up to (99, 191),
left to (19, 181) and back to (80, 154) um, and its registers at up to
673 ps, 288 ps below the gate. The trunk's own registers arrived at 390 ps.

Change (954bf39, ``make cts`` and ``make grt`` at four threads in a copy of
run p20's stages 1 to 3):

- ``flow/back/cts_prepare.tcl`` places every clock gate at the mean place
  of its loads before the tree is built (225 gates, 39.2 um on average,
  the farthest 216.3 um), and legalizes.
- ``clock_balance::hoist_gates`` (``flow/back/clock_balance.tcl``) moves a
  gate's clock input to the input net of a trunk buffer within 60 um whose
  arrival lets the gate's branch meet the target, before the balancing.

Tool lines::

    Clock gates of clk hung on earlier trunk nets: 35 of 224, 132.3 ps earlier on average,
      2 buffers left without a load taken out; target 508.3 ps (trunk registers 390.3 ps)
    Clock balance clk pass 1: 3243 groups, mean arrival ... target 555.7 ps
    Clock balance clk: group means 523.8 to 566.7 ps, 1745 chain buffers, worst clock pin slew 38.3 ps
    [INFO RSZ-0032] Inserted 8825 hold buffers.

The hoist's own estimate (508.3 ps) was 47 ps under what the balancing then
measured (555.7 ps), since every gate hung on a trunk net adds its pin and
its wire to that net.

=============================================  ===============  ===============
figure                                         run p20          run p21
=============================================  ===============  ===============
balancing target, tree stage (latest group)    693.5 ps         555.7 ps
chain buffers (clk and hclk)                   2,015            1,753
clk registers at SS, tree stage: min / mean    621.1 / 638.1 /  491.9 / 509.3 /
/ max (1st to 99th percentile)                 658.6 (25.3)     532.8 (30.2)
clk registers at FF, tree stage: mean          379.5 ps         303.5 ps
tree cells in front of a register (most)       20               14
hclk registers at SS, tree stage: mean         292.3 ps         231.1 ps
tree stage after repair: setup / hold          +2.3 / +4.8 ps   +2.1 / +8.0 ps
hold buffers, tree stage                       9,657            8,825
global route: setup before its repair          -86.3 ps         -57.6 ps
global route: setup / hold after the repair    +21.8 / +7.4 ps  +17.2 / -12.8 ps
hold buffers, global route repair              402              473
slew repair at global route                    229 buffers      203 buffers
global route overflow (M2 to M7 used)          0 (25.79%)       0 (25.73%)
clk registers at SS, global route: min / mean  631.8 / 654.7 /  504.4 / 523.5 /
/ max                                          708.7            583.6
clk registers at FF, global route: mean / max  389.8 / 430.1    312.8 / 373.9
=============================================  ===============  ===============

Run p20's tree-stage figures come from its log; its hold after the tree
repair is the flow's report of +4.8 ps, as in run p18.

What stopped it
---------------

Hold at global route. The hold repair reached +8.0 ps after 1,725 s, but
after the incremental route that follows it the report read -12.8 ps, at
the crossing's snapshot registers, which sample the crossing's counters::

    296.2  launch clock at u_crossing.pass_count_q[2] (FF), through u_pass_gate
    382.8  capture clock at u_crossing.snapshot_pass_count[2], through u_sent_gate
           clkbuf_1_0_0_u_crossing.sent_clk -> clkbuf_4_1_0_u_crossing.sent_clk  76.3 ps
    -12.8  slack

The sent gate's registers lie along a strip 169 um tall on both sides of the
notch's inner corner. Moved to their middle, the gate sat at the corner,
and its tree's wires round the corner read far longer at global route than
the M5 estimate that balanced them. Run p23 splits such gates.

Setup was not the limit: the worst paths at global route are the scoreboard
entries' ``ready`` registers again (+17.2 ps), as in runs p16 to p20.

The insertion, 509 ps at SS on the tree database, is above the 400 ps that
the specification derives. The builder's trunk sets most of it: its leaves
arrive at 338 ps and its registers at 390 ps, against 257 ps for 429 um of
BUFx12 stages.

The global route database (the flow's picture):

.. image:: images/p21-global-route.png

Not checked: detailed route, the routed figures and sign-off; run p21 went
no further than global route.
