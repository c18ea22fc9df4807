Integration notes
=================

This note tells you what the tile replay scheduler expects from the chip
around it: its outline and pins, its supplies, clocks, resets and scan, and
the views that it is handed over with. The behaviour at the ports is in the
interface document and the replay list format in the specification. Figures
come from run p32, the layout of the RTL of 0219654 by the flow of 0b72337,
whose final database the views were written from (``make views``,
``make clock-insertion`` and ``make ir-report`` at d6dc7d2).

Outline
-------

The block is an L: a 286.20 um square less its top-right quarter, a notch of
143.10 x 143.10 um where the command processor sits. The die covers
61,432.8 um2. Its corners, counted anticlockwise from the origin, are these.

======  ===========  ===========
corner  x (um)       y (um)
======  ===========  ===========
1       0            0
2       286.20       0
3       286.20       143.10
4       143.10       143.10
5       143.10       286.20
6       0            286.20
======  ===========  ===========

Corners 3, 4 and 5 bound the notch. The core stands 1.08 um inside every edge.
Signals use M2 to M7, and the supply grid ends in a mesh on M8 and M9. The
notch carries no metal of the block on any layer.

Ports by edge
-------------

Every signal pin touches the outline. Pins on a vertical edge are on M4 and
pins on a horizontal edge on M5, so that each leaves the block in its layer's
routing direction. Each pin is 0.084 um deep and as wide as its layer's
minimum wire.

=====================================  =====  ======  ====================================================
edge                                   layer  pins    ports, in order along the edge
=====================================  =====  ======  ====================================================
left, x = 0                            M4     800     core command and completion ports, core 0 at the
                                                      bottom, each core in its own band of 35.775 um
bottom, y = 0                          M5     337     AXI4 read data channel from x = 58.1 um, ``clk``
                                                      and ``rst_n`` near the middle, then the read
                                                      address channel up to x = 281.2 um
notch, horizontal, y = 143.10          M5     66      completion stream (``cpl_*``), from x = 183.8 to
                                                      281.4 um
notch, vertical, x = 143.10            M4     95      AHB-Lite slave from y = 147.8 to 281.5 um, with
                                                      ``hclk`` and ``hresetn`` near the middle
top of the vertical leg, y = 286.20    M5     35      ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
                                                      from x = 5.9 to 137.1 um
=====================================  =====  ======  ====================================================

The abstract gives each pin's exact place.

Supplies
--------

The block is fed from a bump array over it at a 50 um pitch, the first bump
at (25, 25) um, VDD and VSS in a checkerboard (VDD where the column and row
numbers add up to an even number). Each bump lands on the M9 straps under a
20 um square around its centre. A bump over the notch has no strap under it
and is left out, so 27 bumps feed the block. The abstract gives the strap
pieces under each bump as the supply pins, on M9.

Under the bumps, the grid has vertical M9 straps and horizontal M8 straps,
each 1.6 um wide with VDD and VSS alternating at a pitch of 10.8 um, straps
on M7 under the mesh, sparse straps on M5 and M6, and rails on M1 and M2
under the rows. Each SRAM has a grid of its own on M5 over its M4 supply
pins. You must not route over the block on any layer up to M9, and you must
connect nothing to the mesh but the bumps.

The static drop at the workload's power, from the sign-off's IR analysis with
these bumps as the only feed points, is given under IR drop below.

Clocks
------

=========  ==========  =========================================================
clock      frequency   notes
=========  ==========  =========================================================
``clk``    800 MHz     core clock, shared with the rasterizing cores, the L2
                       port and the command processor's completion sink
``hclk``   400 MHz     AHB-Lite fabric clock, asynchronous to ``clk``
=========  ==========  =========================================================

In scan shift both clocks run at 100 MHz. The block has no clock output and
no generated clock.

``hclk`` may stop between AHB-Lite transfers. The core domain runs on, and
the registers show it again within 16 ``hclk`` cycles after ``hclk``
restarts.

Clock insertion
~~~~~~~~~~~~~~~

The table gives the delay from each clock pin to the clock pins of that
clock's registers on the final database with its extracted parasitics,
from the project's clock insertion check (``make clock-insertion``, one
corner a session; TT with ``CLOCK_INSERTION_CORNERS=TT``).

=========  ======  ==============  ===========  ==============
clock      corner  minimum (ps)    mean (ps)    maximum (ps)
=========  ======  ==============  ===========  ==============
``clk``    SS      606.3           634.2        702.2
``clk``    TT      447.8           470.5        525.9
``clk``    FF      358.3           377.7        425.5
``hclk``   SS      315.6           360.6        381.6
``hclk``   TT      232.3           274.4        295.4
``hclk``   FF      186.7           227.1        247.6
=========  ======  ==============  ===========  ==============

The port registers of ``clk`` lie from 26.8 ps before to 25.7 ps after
its mean at SS, and those of ``hclk`` from 44.4 ps before to 20.3 ps
after.

Timing budgets at the ports
---------------------------

============================  ====================================
interface                     delay outside the block
============================  ====================================
core command and completion   625 ps of ``clk``
AXI4 read master              560 ps of ``clk``
completion stream             440 ps of ``clk``
AHB-Lite                      1.0 ns of ``hclk``
scan                          half the period of the chain's clock
============================  ====================================

Each budget counts from the mean arrival of its clock at the block's
registers, not from the edge at the clock pin. An input on a core port, for
example, may reach the pin at most 625 ps after ``clk`` has reached the
block's registers, and an output leaves the block at the latest 625 ps
before the next such arrival. So the budgets hold as stated when the
registers outside see ``clk`` with the block's mean insertion; any
difference between the two insertions comes out of the budget.

In the hand-off constraints each budget counts from one register clock pin
of its clock, the one nearest the clock's mean arrival at SS, TT and FF
together, ranked as the project's constraints rank the pins
(``-reference_pin``), from one timing session a corner
(``flow/views/clock_reference.tcl`` and ``flow/views/clock_reference.py``).
Each mode's file names its own pin. The table gives, in ps, the arrival at
each reference pin on run p32's final database with its extracted
parasitics.

========  ======  =============================================  ======  ======  ======
clock     mode    reference pin                                  SS      TT      FF
========  ======  =============================================  ======  ======  ======
``clk``   func    ``g_core[0].u_prefetch.entry_beat_q[0][12]``   634.3   470.4   377.7
                  ``$_DFFE_PP_/CLK``
``clk``   shift   ``u_reader.core_reads_pending[7]$_SDFF_PP0_``  636.6   472.5   378.0
                  ``/CLK``
``hclk``  func    ``u_register_file.record_count_q[19]``         360.0   274.4   227.7
                  ``$_SDFFE_PN0P_/CLK``
``hclk``  shift   ``u_register_file.ahb_readyout$_SDFF_PN1_``    325.9   241.8   194.6
                  ``/CLK``
========  ======  =============================================  ======  ======  ======

In the function mode the mean arrival of ``clk`` is 634.2 ps at SS,
470.5 ps at TT and 377.7 ps at FF, and that of ``hclk`` 360.6, 274.4 and
227.1 ps, as in the clock insertion table, and each function-mode pin lies
within 0.6 ps of its clock's mean. In the shift mode the means are 637.0,
472.4 and 377.4 ps for ``clk`` and 321.8, 238.1 and 191.8 ps for ``hclk``;
its ``hclk`` pin lies 2.8 to 4.1 ps after that mean, the nearest at every
corner together.

``rst_n`` is timed only by a maximum delay of 1,250 ps from the pin that
ignores clock latency, so its input delay of 625 ps counts from the edge at
the ``clk`` pin. Each port is driven as if by a ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF.

That mean arrival, from the clock port to the registers, is 634.2 ps for
``clk`` at SS and 377.7 ps at FF, and 360.6 ps for ``hclk`` at SS, on run
p32's routed layout with its extracted parasitics (``make clock-insertion``).
The specification plans 400 ps for ``clk`` at SS (Clock tree, under Clocks,
resets and modes), which the present tree does not reach yet, so balance
the block's clock at its measured latency.

Resets
------

=============  ===========================================================
reset          what you must provide
=============  ===========================================================
``rst_n``      active low, may be asynchronous; hold it low for at least 4
               ``clk`` cycles. Reset the cores, the L2 port and the
               completion sink with it, because outstanding reads and
               commands are dropped.
``hresetn``    active low, released on a rising ``hclk`` edge, as AHB-Lite
               requires; hold it low for at least 2 ``hclk`` cycles.
=============  ===========================================================

At power-up, assert both resets and keep both clocks running while they are
held. You may release them in either order. ``rst_n`` reaches the core
domain two ``clk`` cycles late through its synchronizer, and ``STATUS``
shows ``CORE_RESET`` until the core domain has left reset. A write of
``CONTROL`` before then gets an ERROR response, so start a replay only once
``CORE_RESET`` reads 0.

Either reset may be applied alone. ``rst_n`` alone clears the whole core
domain: every core-domain port drops valid and ready from the first ``clk``
edge of the reset until one cycle after it ends, reads issued to L2 before it
are not waited for, and the core domain comes back idle with no core parked.
The register file keeps its registers and sends its park mask across again.
``hresetn`` alone returns the registers to their reset values, with
``ahb_readyout`` high during the reset, and leaves a running replay running
with the park mask in force. The interface document gives what each register
reads after each reset.

Scan
----

Every flop is a scan flop except the first stage of each synchronizer. There
are 17 chains, all of ``SDFH`` flops with only the inverting output, so each
flop inverts the bit that it shifts on.

=========  ========  ======  ===================
chains     clock     flops   returned pattern
=========  ========  ======  ===================
0 to 14    ``clk``   2,083   inverted
15         ``clk``   2,069   inverted
16         ``hclk``  283     inverted
=========  ========  ======  ===================

The lengths come from the project's chain trace (``checks/scan_chains.tcl``)
on run p32's final database: 33,597 scan flops, each on one chain. A chain
of an odd number of flops returns its pattern inverted.

Shift runs at 100 MHz on both clocks, chains 0 to 15 on ``clk`` and chain
16 on ``hclk``. No chain mixes the clocks, and the project's scan check
shifts each group while the other clock stands still. Each ``scan_in`` and
``scan_out`` has half a period of its chain's clock outside the block,
counted like the other budgets. Every clock gate passes the clock while
``scan_en`` is 1.

Sign-off times the function mode with ``scan_en`` held at 0 and the shift
mode with it held at 1, so no transition of ``scan_en`` is timed. Change it
only while both clocks are stopped, and hold it at 0 in function mode.

SRAM models
-----------

The twelve ``fakeram_256x64`` SRAMs have a typical Liberty view only. The
block's timing uses that view at SS and FF with a derate of 10% instead of
5%, and every figure that rests on it, the SRAMs' power and the IR drop
among them, is an estimate. The Liberty models of the block carry the same
view at every corner.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/views/``, and ``make signoff`` writes them too. None is kept in the
repository.

The sizes are those of run p32's views.

=====================================  =========  ===========================  ================================
file                                   size       how it is made               read back by
=====================================  =========  ===========================  ================================
``tile_replay_scheduler.gds``          245.3 MB   the flow's final stream,     KLayout (``checks/gds_check.py``)
                                                  copied, with filler and
                                                  decap cells
``tile_replay_scheduler.lef``          0.3 MB     written from the final       OpenROAD with the kit's
                                                  database                     technology LEF
``tile_replay_scheduler_ss.lib``,      1.1 MB     ``write_timing_model``,      OpenSTA
``_tt.lib``, ``_ff.lib``               each       one corner a session         (``checks/liberty_check.py``)
``tile_replay_scheduler.v``            23.6 MB    ``write_verilog`` of the     OpenSTA, with the parasitics and
                                                  final database, equal to     the hand-off constraints
                                                  the flow's ``6_final.v``
``tile_replay_scheduler_supply.v``     28.9 MB    the same with ``VDD`` and    not read back
                                                  ``VSS`` on every cell
``tile_replay_scheduler.spef``         309.7 MB   the flow's extraction of     OpenROAD and OpenSTA
                                                  the final database, copied
``tile_replay_scheduler_func.sdc``,    7.7 and    the project's constraints    OpenSTA, against the project's
``_shift.sdc``                         6.8 kB     of each mode, standing       constraints
                                                  alone
=====================================  =========  ===========================  ================================

Both netlists leave out the cells without a signal pin (filler, decap and
tap cells), as the flow's final netlist does. The kit's extraction rules
hold one corner, so one parasitics file serves SS, TT and FF, as in
sign-off. The stream has no metal density fill, because the flow runs no
fill step for this kit.

The abstract is written by ``flow/views/abstract.tcl``. Its obstructions
cover the L on every metal layer from M1 to M9, and each pin is cut out of
its layer's obstruction with that layer's spacing around it. The technology
LEF has no overlap layer, so the L appears only in the obstructions: the size
is the bounding square, and your placement must keep the notch for the
command processor. ``make views`` reads the abstract back into OpenROAD with
the kit's technology LEF and holds it to the database
(``checks/abstract_check.tcl``).

The timing models are written by OpenROAD's ``write_timing_model`` from the
routed database with its extracted parasitics, one corner to a session, from
the function mode's hand-off constraints without their ``set_driving_cell``.
With several corners in one session every model took the slow corner's
clock-to-output, and a driving cell at the clock port would be counted into
every arc. ``write_timing_model`` writes ``VDD`` and ``VSS`` as plain inputs,
so ``flow/views/timing_model.tcl`` turns them into supply pins on a voltage
of the corner (0.63, 0.70 and 0.77 V). Each model has these arcs.

==========================  =====  ========================================
arc                         count  from
==========================  =====  ========================================
clock-to-output             683    ``clk`` or ``hclk`` to each output
setup                       604    each input against its clock
hold                        603    each input but ``rst_n``, whose hold
                                   is not checked
clock tree path, min, max   2      on ``clk`` and on ``hclk``
==========================  =====  ========================================

The clock pins carry the insertion as minimum and maximum clock tree paths.
For a rising edge of ``clk`` they are 564.8 and 676.4 ps at SS, 423.9 and
513.1 ps at TT and 342.3 and 417.7 ps at FF, and for ``hclk`` 268.6 and
341.9, 207.0 and 275.6, and 170.8 and 236.0 ps. The 44 ports without an arc
are ``scan_en``, which the function mode holds at 0, and the AXI4 and
AHB-Lite fields that the block drives constant or never reads (fixed read
length, size, burst, cache, protection and high ID bits, ``axi_rlast``,
``ahb_burst`` and ``ahb_prot`` among them).

The models leave out the shift mode, the on-chip variation derates, the clock
uncertainty and the port budgets: ``write_timing_model`` gave the same
figures with and without derates and uncertainty, so you apply your own at
the chip. The paths inside the block, the crossings between ``clk`` and
``hclk`` among them, are not in the models; the block's own sign-off times
them. The SRAMs in every model are their typical view.

The hand-off constraints are the project's constraints of each mode with
every condition resolved for the routed block and each port budget tied to
the reference pin above, so they source no file of an installed tool.
``make views`` times the block with them in OpenSTA alone, from the hand-off
netlist and parasitics, and compares the slack with that of the project's own
constraints on the database, read as sign-off reads them.

IR drop
-------

``make ir-report`` runs sign-off's power and ir groups on the final database
and writes the full-load report (``build/views/ir_report.txt``). The analysis
is static, at the typical corner (0.7 V), with each bump's feed points on its
M9 straps as ideal supplies: 78 points under 13 bumps for VDD and 84 under 14
for VSS. Each SRAM counts at least the 1.5 mW that the requirements give for
an enabled SRAM, as the specification describes under Power and IR drop.

=====  ==============  ============  ===============  ==================================
rail   drop at         drop at 1.25  limit            worst place
       95.92 mW        times
=====  ==============  ============  ===============  ==================================
VDD    10.25 mV,       1.83%         3% at 1.25       (92.61, 148.77) um, M1 pin of a
       1.47%                         times, 2.4% at   filler cell beside a prefetch
                                     the workload's   slice clock buffer of core 6
VSS    11.19 mV,       2.00%         power            (92.50, 149.04) um, M1 pin of
       1.60%                                          that clock buffer
=====  ==============  ============  ===============  ==================================

A static drop grows in proportion to the current, so 3% at 1.25 times the
workload's power is 2.4% at that power. In a chip the block's drop adds to
the drop in the package and bumps above it, so your share of the limit must
leave room for this block's. These figures rest on the SRAMs' typical view
and are estimates.

What you must provide
---------------------

- An L2 that returns the beats of one AXI ID in order and accepts 64
  outstanding single-beat reads. Full throughput assumes 32 ``clk`` cycles of
  read latency.
- Cores that complete their tile-jobs in the order they received them.
- Power from the bump array above, on M9, and no routing of your own over the
  block up to M9.
- ``clk`` at the cores, L2 and command processor with the latency at which it
  reaches the block's registers.
