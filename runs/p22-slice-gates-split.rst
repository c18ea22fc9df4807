Run p22: core slice gates split by region
=========================================

After run p21 the core slices were still the deepest gated branches: the
tree builder's tree below one slice gate, 2,013 registers spread over up to
156 by 186 um, took 218 ps on average and 250 ps at most from the gate's
clock input to the registers (run p20's placement, a probe of that net
alone). Run p22 gave every gate with more than 600 loads copies on the same
clock, enable and scan enable, one for each region of its loads, found by
halving the loads at the median of their longer side, and then placed and
hung the gates as in run p21. No RTL or netlist function changes; the flow
already carried a copy of the reorderer's gate made by the placement repair
(``clone_1_u_reorderer.u_gate.u_icg`` in run p18).

A probe of the tree stage on run p20's placement (not kept) measured the
trees below the copies: 130 to 175 ps on average and at most 193.5 ps for
503 registers each, and the register groups arriving at 600 ps or later at
SS fell from 1,045 to 145 of 3,245 before any gate was hung higher. The
latest group was then the reorderer's gate, whose tree holds a second gate
(217.1 ps on average below its clock input, 254.0 ps at most).

``make cts`` at four threads in a copy of run p20's stages 1 to 3, with the
split at 600 loads::

    Clock gates with more than 600 loads split by region: 8, 24 copies
    Clock gates placed at the middle of their loads: 249, moved 50.3 um on average, the farthest 272.6 um
    Clock gates of clk hung on earlier trunk nets: 120 of 248, 61.8 ps earlier on average,
      6 buffers left without a load taken out; target 524.7 ps (trunk registers 454.7 ps)
    Clock balance clk pass 1: 3245 groups, mean arrival 366.6 to 682.7 ps, target 682.7 ps, 0 chain buffers
    Clock balance clk pass 4: 3245 groups, mean arrival 592.9 to 696.1 ps, target 682.7 ps, 1658 chain buffers
    Clock balance clk: group means 647.7 to 743.0 ps, 1780 chain buffers, worst clock pin slew 38.8 ps

==========================================  ===========  ===========  ===========
figure, tree stage                          run p20      run p21      run p22
==========================================  ===========  ===========  ===========
trunk registers before balancing            not read     390.3 ps     454.7 ps
balancing target (latest group)             693.5 ps     555.7 ps     682.7 ps
group means after balancing                 662.1 to     523.8 to     647.7 to
                                            699.1 ps     566.7 ps     743.0 ps
chain buffers on clk                        1,991        1,745        1,780
==========================================  ===========  ===========  ===========

The copies gave the builder's trunk 24 more sinks, and its registers came
64 ps later (454.7 against 390.3 ps). With the slices shallower the hoist
then hung 120 gates on trunk nets, whose pins and wires slowed those nets:
the latest group measured 682.7 ps where the hoist had estimated 524.7 ps,
and the balancing did not settle (groups up to 743.0 ps, 60 ps over its
target, after four passes). The stage was stopped in its hold repair, and
the split by size was dropped. For run p23 the pruning of buffers left
without a load moved to after every gate has moved, because a later gate
could take a tap on a buffer that an earlier move had emptied (seen on a
probe, where the hoist stopped on a buffer that it had already taken
out).

Not checked: hold repair, global route and everything after.
