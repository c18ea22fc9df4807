Layout checks
=============

Three targets of the requirements and one of the specification are not
judged by sign-off, so the project checks them with its own scripts on the
layout: the SLVT share, the utilization over the L-shaped core, the idle and
partial power ratios and the clock tree's insertion. The hand-off views are
checked too, as the last section describes. You
run each from the repository's root with make. Each reads the final database
(``6_final.odb``) unless you name another on make's command line, prints its
figures as it goes, and exits non-zero on a miss, a missing input, a tool
error or a report that it cannot read.

SLVT share
----------

``make slvt-check`` runs ``checks/slvt_check.tcl`` in OpenROAD on the
database in ``SLVT_DB``. It counts the standard cells by the flavour in their
master's name (``_ASAP7_75t_L``, ``_R`` or ``_SL``) and fails when more than
32% of them are SLVT, the limit of the requirements.

The SRAMs are not standard cells and are left out. Fill, decap and tap cells
are also left out, as sign-off leaves them out of its cell count. They hold
no logic, they are all of the flow's first flavour, and their number follows
the free area and the row count, so counting them would lower the share
without any change of the logic. Tie cells and clock gates are counted. An
instance that is neither an SRAM nor an ASAP7 standard cell fails the check.

====================================  ========  ========  ==========
database                              cells     SLVT      share
====================================  ========  ========  ==========
run p2, placed                        153,009   5,964     3.90%
run p2, placed, RVT swapped to SLVT   153,009   111,212   72.68%
====================================  ========  ========  ==========

The second row is the bad input on which the check was seen to fail. It is a
scratch copy of the placed database in which every RVT cell was swapped to
its SLVT twin with ``swapMaster`` (105,248 cells). The check printed
``SLVT CHECK FAILED: 72.68% of the standard cells are SLVT, above 32%`` and
exited with 1.

Utilization over the L
----------------------

``make utilization-check`` runs ``checks/utilization_check.tcl`` in OpenROAD
on the database in ``UTILIZATION_DB``. It reads the core polygon from the
database. The database builds that polygon from the rows, with a vertex at
every row boundary, so the script first drops the vertices that lie on a
straight edge. What is left must be an L: six vertices, every edge along x or
y, and the notch at the top-right corner. The core's area comes from those
vertices, not from the bounding box. Every instance must be placed.

Utilization counts standard cells with taps and ties, and the SRAMs, over the
L-shaped core, as the specification defines it. Fill and decap are not
counted. The specification plans 53% at RTL freeze and states no limit for
the final layout, so the check prints the figure and its distance from 53%,
and fails only when it cannot measure it.

============================  ============  ================
item                          run p2 (um2)  share of the L
============================  ============  ================
L-shaped core                 59,286.7
standard cells                23,208.6      39.15%
taps                          213.6         0.36%
SRAMs                         8,426.9       14.21%
utilization                                 53.72%
============================  ============  ================

The core of run p2 is its 281.88 um bounding square (79,456.3 um2) less a
notch of 20,169.7 um2. The bad input on which the check was seen to fail is
the synthesized design of run p2 floorplanned on a rectangular core of the
same bounding box, with ``initialize_floorplan``. The check printed
``UTILIZATION CHECK FAILED: the core has 4 vertices, not the six of an L``.
The floorplan stage's database of run p2, whose standard cells are not placed
yet, also fails, on the unplaced instances.

Idle and partial power
----------------------

``make power-check`` runs ``checks/power_check.py``. It compares the
standard-cell power of the bench's ``idle`` and ``partial`` runs with that of
its ``workload`` run, and fails when idle exceeds 15% or partial exceeds 40%
of the workload's, the limits of the requirements. It takes the database, the
netlist and the SDC in ``POWER_DB``, ``POWER_NETLIST`` and ``POWER_SDC``
(``6_final.odb``, ``6_final.v`` and ``6_final.sdc`` by default) and works in
``POWER_WORK``. The steps are these.

1. The cell models are written from the typical corner's Liberty by Yosys
   (``read_liberty``), with tracing on their ports only. Liberty gives the
   clock gate as a state table, so the script writes its model as
   ``tb/sim_models.sv`` does. The SRAM model is that of ``tb/sim_models.sv``.
2. Verilator builds the testbench around the netlist, under the harness
   ``checks/power_window.sv``, with SAIF tracing and two build jobs. A build
   whose inputs are unchanged is reused.
3. Parasitics are extracted from the routed database with the platform's
   extraction rules (``POWER_PARASITICS=extract``). Before routing you can
   give ``POWER_PARASITICS=estimate`` instead, which estimates them from
   placement, and an empty ``POWER_NETLIST``, which writes the netlist from
   the database. To compare two synthesized netlists, give
   ``POWER_PARASITICS=none`` with the synthesis stage's netlist and SDC
   (``1_2_yosys.v`` and ``1_synth.sdc``). No database is read then, and every
   wire load is zero.
4. Each run is simulated with ``+test=RUN``. The harness dumps the activity
   of every cell pin from the start to the end of the run's steady window and
   then ends the simulation. For ``workload`` and ``partial`` that is the
   bench's own window, over which the bench measures throughput, so the start
   of the replay and its drain are left out: passes 2 to 9 of the twelve of
   the ``workload`` case in the run's first replay, with the cores completing
   24 cycles after the last word (specification, Throughput measurement), and
   a quarter to three quarters of the partial case's records. For ``idle`` it is the bench's
   2,000 cycles with every core parked and reads forbidden, before it starts
   a replay. The script sets the SAIF duration to the window's length, since
   Verilator counts it from time zero. A pin that is high when the dump opens counts
   one transition too many, at most one a pin in a window of over a thousand
   cycles.
5. OpenSTA reads the netlist, the TT Liberty of all three flavours and of the
   SRAM, the SDC, the parasitics and the window's SAIF, and reports power.
   Standard-cell power is the total less the twelve SRAMs. Before the clock
   tree (``estimate`` and ``none``), every clock pin of a flop, clock gate
   and SRAM is given a transition of 20 ps, inside the Liberty tables, as a
   built tree would give.

Power is taken at the typical corner (TT, 0.7 V, 25 C), the corner of
sign-off's own power check, so that the ratios and sign-off's power figure
rest on the same corner. The SRAM's Liberty view is typical only.

The clock transition matters because OpenSTA caps a pin's toggle rate by
its slew. Without a tree, a gated clock net drives a thousand or more flops
from one clock gate and its slew runs to several nanoseconds, so a flop
behind an open gate was counted at an eighth of its edges. A flop of a
prefetch slice in the ``workload`` run, whose clock pin toggles 2,358 times
in the window, was annotated with 2.02e8 transitions a second instead of
1.6e9, and the flops behind the clock gates together came to 5,972 clocked
flops a cycle instead of about 22,000. Flops on the ungated clock take the
clock's own rate and were not affected. With the transition given, the
annotated rate matches the SAIF. The check also
fails when a run reports a bench error before its window ends or never
reaches its window, when the SAIF annotates fewer than 95% of the pins, when
the drivers without parasitics exceed 1% of the instances (a file of another
netlist, not judged with ``none``), when the SRAMs' sum differs from the report's macro group, and on
any tool error or time-out.

For each run the check prints its window in ns and cycles, its total power
and that of the clock network, the sequential and combinational cells, the
standard cells' leakage, the SRAMs and the standard cells, and then each of
these against the workload's. It names the activity file of each run
(``RUN.saif`` in ``POWER_WORK`` and its window, ``RUN.window.saif``) and the
command of the gate-level bench that writes it again. Run p20's final
database gave 10.45% at idle and 36.73% at partial load, the figures that
the specification's Power and IR drop passage gives in full.

The check also prints the activity behind each run's power: the share of
pins that the SAIF annotates, the mean output toggles of a flop per cycle,
the share of flop cycles that get a clock edge, the share of clock pulses that
pass the clock gates, the gates that pass none, and the share of time that
the SRAMs are enabled. It also prints, for each unit, the flops that get a
clock edge in an average cycle. The unit is the top-level instance at the
head of the flop's name, with the eight slices taken together, and a flop
whose name has no instance path is counted as unnamed.

The check first ran on the placed database of run p2, with parasitics
estimated from placement and at the slow corner (SS, 0.63 V, 100 C), which
the script used then. That database has no clock tree, so every gated and
ungated clock net is an unbuffered net with thousands of loads and no
parasitics, and the two flops examined saw clock slews of 7.5 and 11 ns. The
figures below therefore overstate the flops' clock power and carry no clock
tree, and only the final database can decide the check. The SRAM figures rest
on the typical-only Liberty view of ``fakeram_256x64`` and are estimates.
They were also taken before the clock pins were given a transition, so the
flops behind open clock gates counted at a fraction of their edges.

==========  ==============  =========  =========  =========  ========
run         window (ns)     total mW   SRAMs mW   cells mW   ratio
==========  ==============  =========  =========  =========  ========
workload    1,621 to 3,106  30.21      9.56       20.65      100%
idle        102 to 2,601    12.85      5.85       7.00       33.9%
partial     1,626 to 3,794  20.44      7.43       13.01      63.0%
==========  ==============  =========  =========  =========  ========

==========  =========  ==============  ============  =============  ==========  ==============
run         annotated  flop toggles    flop cycles   clock pulses   gates that  SRAMs enabled
                       per cycle       clocked       passed         pass none
==========  =========  ==============  ============  =============  ==========  ==============
workload    100%       0.038           86.5%         49.4%          24 of 110   62.8%
idle        100%       0.0001          18.7%         0.0%           109 of 110  0.0%
partial     100%       0.009           46.9%         41.3%          6 of 110    13.2%
==========  =========  ==============  ============  =============  ==========  ==============

Both ratios are above their limits on this database. In the idle window 6,330
of the 32,453 flops still get every clock edge, because no gate of the clock
gate table covers them: 2,664 in the visibility reader, 1,734 in the tile
distributor (its bin table among them), 1,042 in the draw scoreboard outside
the entry gates, 358 in the clock crossing and 228 in the register file.
Their clock pins make up most of the idle power, against the specification's
estimate of leakage, the register file's clock and the tree above the gates.

The clock gates that the specification's clock gate tables now list were
measured with ``POWER_PARASITICS=none`` on two synthesized netlists: that of
the RTL before them and that of the RTL with them, both from ``make synth``
with the same flow settings and SDC. The figures are for the synthesized
netlist, with no parasitics and no clock tree, at the typical corner, and
compare the two netlists only.

==========  ===========  =========  =========  =========  ========
netlist     run          total mW   SRAMs mW   cells mW   ratio
==========  ===========  =========  =========  =========  ========
before      workload     65.27      27.43      37.84      100%
before      idle         12.16      5.85       6.31       16.7%
before      partial      32.28      13.76      18.52      48.9%
after       workload     53.52      23.25      30.27      100%
after       idle         2.89       1.55       1.34       4.4%
after       partial      19.92      10.18      9.74       32.2%
==========  ===========  =========  =========  =========  ========

The check printed the flops that get a clock edge in an average cycle of
each window, by unit.

=======================  ======  ========  =====  =======
unit (before)            flops   workload  idle   partial
=======================  ======  ========  =====  =======
prefetchers              16,088  16,088    8      4,028
visibility reader        4,067   4,060     2,626  3,689
draw scoreboard          8,122   3,977     1,042  3,869
completion reorderer     1,786   1,786     282    1,535
tile distributor         1,734   1,734     1,734  1,734
crossing                 358     329       329    329
register file            228     17        5      17
arbiter, reset, unnamed  32      32        14     20
total                    32,415  28,023    6,041  15,221
=======================  ======  ========  =====  =======

=======================  ======  ========  ====  =======
unit (after)             flops   workload  idle  partial
=======================  ======  ========  ====  =======
prefetchers              16,088  16,088    8     4,028
visibility reader        4,067   2,478     531   1,320
draw scoreboard          8,076   643       319   699
completion reorderer     1,786   932       26    569
tile distributor         1,734   291       62    117
crossing                 358     81        21    43
register file            228     17        5     17
arbiter, reset, unnamed  32      32        14    20
total                    32,369  20,561    986   6,812
=======================  ======  ========  ====  =======

The gates removed the clock from 5,055 flops a cycle at idle and 8,409 at
partial load, and 7,462 in the workload. The netlist has 225 clock gates
instead of 110, and 160,065 standard cells of 21,195 um2 instead of 159,401
of 21,131 um2 (Yosys's count, without the twelve SRAMs). The SRAM
power falls as well, because the descriptor store's macros now take a clock
edge only around an access. Both ratios pass on this netlist. The final
database, with its clock tree and extracted parasitics, decides the check.

The check then ran on the global route database of run p5, the frozen RTL
with its clock tree and hold buffers, with ``POWER_PARASITICS=estimate``.
The tree is built there, but the check still gives every clock pin a 20 ps
transition in that mode, and the parasitics come from placement, not from
the global routes. The netlist was written from the database.

==========  ==============  =========  =========  =========  =========  ========
run         window (ns)     total mW   SRAMs mW   cells mW   clock mW   ratio
==========  ==============  =========  =========  =========  =========  ========
workload    1,554 to 3,028  77.45      23.25      54.19      22.98      100%
idle        102 to 2,601    5.99       1.55       4.45       3.21       8.2%
partial     1,626 to 3,765  29.14      10.18      18.96      9.20       35.0%
==========  ==============  =========  =========  =========  =========  ========

Both ratios pass. The flops clocked in an average cycle by unit match those
of the synthesized netlist above to within one flop (987 at idle, 6,813 at
partial load, of 32,370), so the gates behave as simulated on the RTL. The
clock tree takes 3.2 mW of the 6.0 mW at idle, most of it in the buffers
above the gates and the delay buffers that balance gated and free branches.

On its first run there the check failed, because 2,805 drivers had no
parasitics: the tree's dummy loads, unused SRAM outputs and unread input
ports, which drive nothing. The check now counts only unannotated drivers
that drive a load. A copy of p5's parasitics with every tenth net removed
left 16,504 such drivers, which fails it.

A gate-level build of the 160,000 instances took 17 minutes (6 minutes in
Verilator and 10 in the C++ compiler, 4.4 GB). Each run then simulated in
about 15 seconds and each power analysis took about two minutes. The
generated C++ is compiled without optimization, each file on its own. With
``-Os``, and the files merged into one per build job as ``-j`` does by
default, one merged file of 190 MB had compiled for 16 minutes without ending,
and that build was stopped.

The bad input on which the check was seen to fail is the placed database with
``POWER_PARASITICS=extract``. It has no routed wires, so the parasitics step
printed ``POWER the database has no routed wires to extract``, and the check
printed ``POWER CHECK FAILED: openroad exited with 1`` and exited with 1. The
extraction itself has not run yet, because no routed database exists.

Clock insertion
---------------

``make clock-insertion`` runs ``checks/clock_insertion.tcl`` in OpenROAD once
for each corner in ``CLOCK_INSERTION_CORNERS`` (SS and FF), one timing
session a corner, on the database, SDC and SPEF in ``CLOCK_INSERTION_DB``,
``CLOCK_INSERTION_SDC`` and ``CLOCK_INSERTION_SPEF`` (``6_final.odb``,
``.sdc`` and ``.spef`` by default). For a database before routing, give
``CLOCK_INSERTION_PARASITICS=estimate`` and its stage, for example
``CLOCK_INSERTION_STAGE=4_cts``. The wires are then estimated as the flow
does: from the global routes where the database holds them, else from
placement with clock wires on M5. A database with routed wires is timed from
its SPEF alone.

For each clock it takes the clock pins of every register (every sequential
cell that is not a clock gate) and of every SRAM, and reads each pin's
arrival midway between its early and late arrival, so the 5% derates cancel.
It prints the minimum, mean and maximum, the skew (maximum less minimum)
and the 1st and 99th percentile for the registers, the same for the SRAMs,
the spread of the port registers around the registers' mean (the registers
that a data input reaches or that drive an output, the scan ports left
out), and the number of tree cells (buffers, inverters and gates) in front
of a register. It fails when a pin has no arrival or is reached by other
than one clock, when a register cannot be reached from its port through
buffers, inverters and gates, when a net of the tree drives more than 200
pins (the tree is not built), and on a missing input or a tool error. It
judges the core clock against the specification's clock tree: a mean
insertion of at most 400 ps at SS, and the registers' 1st to 99th
percentile within 62.5 ps at every corner.

The bad input on which the check was seen to fail is run p20's floorplan
database, which has no tree. It printed ``CLOCK INSERTION CHECK FAILED: clk
drives 1182 pins: the tree of clk is not built`` and exited with 1.

On run p20's final database with its extracted SPEF (run p24), the check
took 6.6 minutes for both corners and failed on the insertion:

======  ==================  ==========  ==============  ==============
corner  clk registers       1st to      port            hclk
        min / mean / max    99th        registers       registers
        (ps)                percentile  around the      mean (ps)
                            (ps)        mean (ps)
======  ==================  ==========  ==============  ==============
SS      582.1 / 609.5 /     586.4 to    -23.3 / +29.5   330.2
        676.5               638.4
FF      343.0 / 364.8 /     349.1 to    -18.6 / +22.1   196.6
        412.9               385.1
======  ==================  ==========  ==============  ==============

It printed ``CLOCK INSERTION CHECK FAILED: clk mean insertion 609.5 ps at
SS, above 400.0 ps``, and the miss stands in the pending list. The port
registers' spread at SS matches the +29.5 ps that sign-off read on the
identical route of run p18.


Hand-off view checks
--------------------

``make views`` writes the hand-off views (see the integration notes) and
checks four of them as it goes. It stops at the first check that fails.

The abstract is read back by ``checks/abstract_check.tcl`` in a fresh
OpenROAD session with the kit's technology LEF, and held to the database that
it was written from. Each port must have one pin of the same name, direction
and shapes. Each signal pin must touch an edge of the L on a layer whose
routing direction crosses that edge. ``VDD`` and ``VSS`` must have shapes on
M9 only, each on an M9 strap of its own net. The obstructions of every metal
layer from M1 to M9 must lie inside the L and cover it, but for the pins'
cut-outs. A LEF that does not read fails the check. On run p20's final
database it passed with 1,333 signal pins and 26 ``VDD`` and 28 ``VSS``
shapes. The bad input on which it was seen to fail is a copy of that
abstract with ``cpl_valid`` removed, ``clk`` moved from M5 to M4 and M3
obstructed over the whole bounding square::

    FAIL  pin clk has shapes {{M4 141600 0 141624 84}}, the port {{M5 141600 0 141624 84}}
    FAIL  port cpl_valid has no pin
    FAIL  M3 is obstructed over 20477.6 um2 outside the L
    FAIL  M5 leaves 3.41 um2 of the L open, the pins' cut-outs 3.39 um2
    ABSTRACT CHECK FAILED: 4 faults in build/views/work/broken.lef

The last line of those faults comes from the removed pin, whose cut-out is
still in the obstruction. A file that is no LEF fails with ``the abstract
does not read: ODB-0292``.

The timing models are checked by ``checks/liberty_check.py``. Each of the
three must read in OpenSTA and have one cell with a pin for every port of the
hand-off netlist, in its direction, ``clk`` and ``hclk`` as clock pins and
``VDD`` and ``VSS`` as supply pins. The three must have the same arcs, and
at FF every clock-to-output and setup arc must be shorter than at SS. The
check was seen to fail on three copies of one corner's model, as a model
written with several corners loaded would be, on run p20's placed database:
``666 clock-to-output arcs are no faster at FF than at SS``.

The hand-off constraints are held to the project's by
``flow/views/sdc_compare.py``. In each mode, at SS and at FF, the database
is timed in OpenROAD with the project's constraints as sign-off reads them,
and the hand-off netlist and parasitics in OpenSTA with the hand-off
constraints. The worst setup and hold slack from the inputs, to the outputs
and over the design must agree within 5 ps.
On run p20's final database the two agreed within 2 ps in every row, and
the project's constraints read the same worst slack as sign-off did on run
p19 (setup +12.41 ps at SS, hold +7.58 ps at FF). The bad input on which the
comparison was seen to fail is a copy of the hand-off function mode file
with the core ports' input budget raised from 625 to 725 ps, compared in the
function mode at SS::

    func   SS     setup  inputs         12.41       -87.02
    FAIL  func SS setup inputs: 12.41 ps against -87.02 ps
    FAIL  func SS setup design: 12.41 ps against -87.02 ps
    HAND-OFF SDC CHECK FAILED: 2 differences beyond 5.0 ps or sessions that failed

The stream is read back in KLayout by ``checks/gds_check.py``, which
requires one top cell of the design's name whose extent is the abstract's
size. A copy of run p20's stream cut at 100 MB fails with KLayout's
``Unexpected end-of-file``.
