Run p23: gates split at the notch's inner corner
================================================

Run p21's hold miss at global route came from a gate whose registers lie
on both sides of the notch's inner corner: ``u_crossing.u_sent_gate``,
moved to the middle of its registers, sat at the corner, and the tree below
it ran round the corner with a wire that read 76 ps at FF. Run p7 had named
three such root nets (``u_crossing.sent_clk``,
``u_register_file.gated_hclk`` and ``u_scoreboard.registration_clk``).

Change, on top of run p21 (c17ffba, not kept: 2a40b51 puts the tree's
scripts back to run p20's):

- Before the tree, every gate with registers both above the corner and
  right of it gets a copy on the same clock, enable and scan enable for the
  registers above the corner's diagonal; both are then placed among their
  own registers and hung as in run p21. The size split of run p22 was
  dropped.
- The global route repair took slew to 30% under its limit (47d15a2), so
  the slew figures of this global route are not comparable with run p21's.

``make cts`` at four threads and ``make grt`` at eight, in a copy of run
p20's stages 1 to 3::

    Clock gates split at the notch's inner corner: 27 (... u_crossing.u_sent_gate.u_icg,
      u_register_file.u_clock_gate.u_icg, u_reorderer.u_gate.u_icg, u_scoreboard.u_registration_gate.u_icg, ...)
    Clock gates of clk hung on earlier trunk nets: 17 of 249, 120.4 ps earlier on average,
      2 buffers left without a load taken out; target 587.6 ps (trunk registers 418.2 ps)
    Clock balance clk: group means 589.4 to 628.4 ps, 1858 chain buffers, worst clock pin slew 38.3 ps
    [INFO RSZ-0032] Inserted 9038 hold buffers.

The 27 gates include the three of run p7, both gates of the slices of cores
2 and 4, most of the crossing's gates and several scoreboard entries'.

=============================================  =============  =============  ==============
figure                                         run p20        run p21        run p23
=============================================  =============  =============  ==============
balancing target, tree stage                   693.5 ps       555.7 ps       622.6 ps
chain buffers (clk and hclk)                   2,015          1,753          1,872
clk registers at SS, tree stage: mean          638.1 ps       509.3 ps       572.3 ps
clk registers at FF, tree stage: mean          379.5 ps       303.5 ps       340.9 ps
hold buffers, tree stage                       9,657          8,825          9,038
tree stage after repair: setup / hold          +2.3 / +4.8    +2.1 / +8.0    +4.7 / +8.0
global route: setup before its repair          -86.3 ps       -57.6 ps       -35.6 ps
slew repair at global route                    229 buffers    203 buffers    482 buffers in
                                               in 116 nets    in 100 nets    252 nets (30%)
global route: setup / hold after the repair    +21.8 / +7.4   +17.2 / -12.8  -28.1 / -11.1
and its incremental route
hold buffers, global route repair              402            473            307
global route overflow (M2 to M7 used)          0 (25.79%)     0 (25.73%)     0 (25.52%)
clk registers at SS, global route: mean        654.7 ps       523.5 ps       589.4 ps
=============================================  =============  =============  ==============

What stopped it
---------------

The repair at global route ended at setup +25.3 ps and hold at its 8 ps
aim, and the incremental route after it left setup at -28.1 ps (TNS -56.2
ps) and hold at -11.1 ps. The setup miss is the scoreboard loop's path
again, with its two clock paths further apart::

    629.6  launch clock at u_scoreboard.compare_masks_q[59] (SS), behind the registration gate
    540.1  capture clock at u_scoreboard.g_entry[28].u_entry.ready
     12.4  clock reconvergence pessimism
    -28.1  slack

The registration gate was one of those split at the corner, and its part
above the corner now hangs on a branch of its own. The hold miss is a scan
path into ``u_crossing.command_taken_q`` (launch clock 319.4 ps, capture
clock 382.4 ps at FF), between two of the crossing's gates that were also
split. Both misses appeared between the end of the repair and the report
after its legalization and incremental route, which moved 53 ps of setup
and 19 ps of hold on these paths; run p20 lost 3.7 ps of setup there and
run p21 20.8 ps of hold. The registers of the three named nets no longer
share a tree round the corner, but the new branches' balance, set on the
M5 estimate, did not hold on the global routes. Which clock wires the
incremental route changed was not traced.

The tree's scripts therefore stay at run p20's, and the insertion stays
at run p20's 609.5 ps at SS routed. The next attempt needs a trunk whose
path to each gate is direct, with a tap of its own for each gate, so that
hanging a gate early does not load the trunk (run p22), and a balance that
reads the global routes rather than the M5 estimate for the branches
round the corner.

Slew at 30% under the limit
---------------------------

The global route repair inserted 482 buffers in 252 nets (run p20: 229 in
116). Read after the repair and its incremental route, from the global
routes at SS: the read select of core 7's beat words
(``g_core[7].u_prefetch.beat_read_q[1]``, 99 loads behind one buffer),
which reached 311.1 ps routed in run p20 from 264.0 ps at global route,
read 205.6 ps. The worst data pin read 305.4 ps, the enable of
``u_scoreboard.g_entry[31].u_entry.u_registration_gate.u_icg``, a gate that
this run had moved away from its enable flop; the next were 258.7 and
253.4 ps on a net that a BUFx3 drives to 5 loads, above the repair's
224 ps aim (run p20's worst at global route: 264.0 ps). The margin is kept
(47d15a2); whether it leaves the routed layout under 300 ps was not seen.

The global route database (the flow's picture):

.. image:: images/p23-global-route.png

Not checked: detailed route and everything after.
