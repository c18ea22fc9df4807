Run p20: the frozen design rebuilt on a new machine
===================================================

``make finish`` from an empty build folder at 5b80f28, whose flow inputs
are those of run p19 (RTL of 63ea86d, the flow of a2fd839). The build
folder of runs p18 and p19 was not on this machine, so the final database
that the hand-off views and the clock insertion check are tried on had to
be made again. Synthesis, floorplan, placement, the clock tree and global
route ran on 8 threads and detailed routing on 14, as the flow pins them.

The run was started in the main checkout. When RTL changes were merged
there during global route, the route stage's own make saw RTL newer than
the synthesis results and began synthesis again, and was stopped. The
results through global route were moved to a checkout of 5b80f28 and the
flow went on from detailed routing there (``flow/input_stamp.sh`` found
every input group unchanged). A flow run must have a checkout of its own,
which is how every later run is made.

Figures
-------

The run repeats run p18 and run p19 exactly, as the fixed thread counts
promise:

=========================  ==================================  ==================
figure                     run p20                             run p18 / p19
=========================  ==================================  ==================
detailed route violations  49,666 after iteration 0, then     the same (p18)
                           5,365, 3,117, 75, 7, 7, 3 and 0
routed report (5_3)        setup +16.06 ps, hold -0.56 ps      the same (p18)
threshold voltage ECO      251 swaps; setup +15.13 ps,         the same (p19)
                           hold +7.58 ps
=========================  ==================================  ==================

Stage times from the flow's logs (elapsed): synthesis 7 min, floorplan
3, placement 36, clock tree 40, global route with its repair 61,
detailed route 96, fill step with the routed report 9. Detailed routing,
the clock tree and global route ran beside simulations and probes on up
to 16 other threads, so they took longer than in run p18.

Not run here: the sign-off command and the own checks, since the
database equals run p19's, whose records stand.
