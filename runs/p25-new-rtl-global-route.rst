Run p25: the RTL of 6c3362c through global route
=================================================

``make cts`` and then ``make grt`` from an empty build folder, in a checkout
of 6c3362c of its own, on 8 threads. Its RTL is the RTL after the
throughput changes (reader read order, job queue of 20, reorderer head
taken first, registration reading the descriptor store), which no earlier
run had taken past placement. The run was stopped at global route, as
planned: it was made to judge the tree and global route of that RTL before
the rebuild with the fault repairs that followed, not to be routed.

Figures
-------

Read from the flow's reports and logs in build/flow (``3_place_repair.rpt``,
``4_cts_repair.rpt``, ``5_grt_repair.rpt``, the ``4_1_cts`` and ``5_1_grt``
logs) and from ``make clock-insertion CLOCK_INSERTION_STAGE=4_cts
CLOCK_INSERTION_PARASITICS=estimate CLOCK_INSERTION_CORNERS=SS``.

=============================================  ===============  ===============
figure                                         run p20          run p25
                                               (frozen RTL)     (RTL 6c3362c)
=============================================  ===============  ===============
cells synthesized                              159,982 (p5)     167,720
placement, setup at SS, ideal clocks           +3.1 ps          +1.3 ps
clk registers at SS, tree stage: min / mean    621.1 / 638.1 /  697.1 / 714.1 /
/ max                                          658.6            735.8
tree cells in front of a register (most)       20               23
hclk registers at SS, tree stage: mean         292.3 ps         235.5 ps
hold buffers, tree stage                       9,657            9,793
tree stage after repair: setup / hold          +2.3 / +4.8 ps   -3.3 / +3.4 ps
                                                                (TNS -10.0 ps)
global route overflow                          0                0 (26.13% used)
slew repair at global route                    229 buffers      318 buffers
hold buffers, global route repair              402              525
global route: setup / hold after the repair    +21.8 / +7.4 ps  +11.5 / +6.2 ps
=============================================  ===============  ===============

Worst setup path at global route (SS, 5_grt_repair.rpt)::

    u_reorderer.read_pointer_q[0] -> u_reorderer.u_bank1.address_q[7]
    769.6  launch clock; 47-load buffer place23184 114.2 ps
    a chain of eight AND3/OR3 gates (the bank read address select), 1907.5 arrival
    +11.5  slack

Worst hold path at global route (FF)::

    u_reader.bin_start[7] -> u_scoreboard.g_entry[36].u_entry.ready (scan input)
    +6.2   slack

Stage times (elapsed, from the logs): synthesis about 5 min, floorplan
and placement about 16, clock tree 20, global route with its repair 29.

Decision
--------

The RTL after the throughput changes closes setup at global route with
+11.5 ps and needs no new flow setting; hold at global route (+6.2 ps at FF)
is left to the final threshold voltage ECO, as in run p20. The clock tree
is 76 ps deeper at SS than run p20's (714.1 against 638.1 ps mean at the
tree stage), with the same tree scripts. The rebuild of the RTL with the
fault repairs keeps these settings.

.. image:: images/p25-global-route.png
   :width: 600

The picture is the globally routed database (``make layout-image
LAYOUT_STAGE=5_1_grt``).
