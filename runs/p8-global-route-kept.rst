p8: the global route database kept, with hold far off
=====================================================

Run p8 restarted from p7's clock tree database with the two route changes
that p7 called for (main at 61856d4): the incremental route after the
global route repair keeps its database when overflow is left, and detailed
route stops after two iterations. Its global route and repair gave p7's
figures exactly (29 extra iterations to no overflow, setup -291.4 ps before
the repair and -47.3 ps after it, 147 buffers inserted and 523 cells
resized), and this time the stage ended with a warning and wrote its
database::

    [WARNING GRT-0115] Global routing finished with congestion.
    Elapsed time: 1:41:20[h:]min:sec. ... Peak memory: 5346248KB.

The stage's report on the written database (``5_grt_repair.rpt``) read::

    worst slack max -52.1
    tns max -367.9
    worst slack min -615.2

Hold was far off inside single scoreboard entries, where launch and capture
share one gated tree::

    u_scoreboard.g_entry[36].u_entry.unparsed_q[8]$_DFFE_PP_/D  984.58  389.88 -594.71 (VIOLATED)
      300.0  300.0   clock network delay (propagated)      (launch)
      965.8  965.8   clock network delay (propagated)      (capture)

The global route guides of that entry's leaf clock net were about 678 um
long against 130 um of pin box, and those of another entry's leaf net and
of a ``u_crossing.record_clk`` leaf net 618 and 652 um, so these clock nets
had been routed far out of their way. Detailed routing was started by the
chain of stages and stopped by hand in its pin access, because timing was
not nearly met.

Probes on the tree database
---------------------------

Three global route probes on p7's tree database (global route alone, 10
extra iterations, without pin access, 4 threads, timing from global route
parasitics before any repair) tested the cause found after p7:

==========================================  ===========  ===========  ===========
figure                                      as p7        rule off     rule off,
                                                                      M2 at 0.25
==========================================  ===========  ===========  ===========
overflow at the fifth extra iteration       10,570       21           8
setup WNS, slow corner                      -226.2 ps    -144.4 ps    -94.5 ps
setup TNS                                   -10,678 ps   -6,244 ps    -3,654 ps
hold WNS, fast corner                       -245.9 ps    -80.5 ps     -71.5 ps
global route time                           717 s        350 s        314 s
==========================================  ===========  ===========  ===========

"Rule off" takes the tree's non-default rule off the 506 clock nets that
carry it. The third column also gives M2 the platform's adjustment of 0.25
in place of the project's 0.4. That gained another 50 ps of setup. The 0.4
was kept, because it was set to relieve M2 in detailed routing (run p3) and
no run has yet judged that.

Run p9 takes the rule off before global route, and repairs hold as well as
setup after it.
