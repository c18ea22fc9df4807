Integration notes
=================

This note tells you what the tile replay scheduler expects from the chip
around it: its clocks and resets, where its ports stand on the outline, and
what you must provide. The behaviour at the ports is in the interface document
and the replay list format in the specification.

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
no generated clock. Its timing assumes that ``clk`` reaches the cores, L2 and
command processor with the latency at which it reaches the block's port
registers, because the port budgets count from that mean arrival.

That mean arrival, from the clock port to the registers, is 609.5 ps for
``clk`` at SS and 364.8 ps at FF, and 330.2 ps for ``hclk`` at SS, on run
p20's routed layout with its extracted parasitics (``make clock-insertion``).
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

Either reset may be applied alone. A core-domain reset leaves the registers
as they are, and a register-file reset leaves a running replay running.

Outline
-------

The block is an L: a 286.20 um square less its top-right quarter, a notch
of 143.10 x 143.10 um, so the die covers 61,432.8 um2. The core stands
1.08 um inside every edge. Signals use M2 to M7, and the supply grid ends
in straps on M8 and M9.

Ports by edge
-------------

================================  ===========================================
edge                              ports
================================  ===========================================
left                              core command and completion ports, core 0
                                  at the bottom, in eight bands of 35.8 um
bottom                            AXI4 read master, ``clk``, ``rst_n``
notch, horizontal edge            completion stream (``cpl_*``)
notch, vertical edge              AHB-Lite slave, ``hclk``, ``hresetn``
top of the vertical leg           ``scan_en``, ``scan_in``, ``scan_out``
================================  ===========================================

Timing budgets at the ports
---------------------------

============================  ====================================
interface                     delay outside the block
============================  ====================================
core command and completion   625 ps of ``clk``
AXI4 read master              560 ps of ``clk``
completion stream             440 ps of ``clk``
AHB-Lite                      1.0 ns of ``hclk``
scan                          half the shift period
============================  ====================================

Each port is driven as if by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

What you must provide
---------------------

- An L2 that returns the beats of one AXI ID in order and accepts 64
  outstanding single-beat reads. Full throughput assumes 32 ``clk`` cycles of
  read latency.
- Cores that complete their tile-jobs in the order they received them.
- Power from a bump array at a 50 um pitch over the block, on M9, and no
  routing of your own over the block below M8.
