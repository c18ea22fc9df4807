p2: placement at 48 entries
===========================

The second run took the RTL at 48 scoreboard entries (79f0e3f, with the
prefetcher's twelve beat addresses of cb18df2 in the working tree) through
placement, with the outline sized from the synthesized area.

Synthesis
---------

============================  ==========  ==========
figure                        p1 (64)     p2 (48)
============================  ==========  ==========
cells                         168,235     160,146
cells less buffers and ties   150,221     144,636
flops                         34,666      32,453
cell area (um2)               30,600      29,463
============================  ==========  ==========

The scoreboard shrank by about 9,000 cells, and the prefetchers' longer
beat-address store and the arbiter's per-core issue took a little of it back.
The count stays near three times the plan's 50,000, because the storage that
the specification gives every unit was not in the plan's estimates (see p1).
It is within the size limit of 1.5 times the planned ceiling.

Floorplan
---------

The side of 284.04 um gives 53.7% utilization over the L-shaped core, with
standard cells, taps and the twelve SRAMs counted and fill left out, by the
floorplan check. The picture shows the four prefetch pairs in the left
column, the descriptor pair in the vertical leg and the reorder pair under
the notch's inner corner.

.. image:: images/p2-placed.png
   :width: 600

Timing
------

After repair, setup at the slow corner met with 5.3 ps to spare and no
negative slack. Repair found 32 endpoints between -2.4 and 0 ps and mended
them with 4 threshold swaps and 2 buffers. The worst path ran from the
reorderer's read pointer through its head compare to the intake data
register, 23 cells deep::

    Startpoint: u_reorderer.read_pointer_q[0]
    Endpoint:   u_reorderer.intake_data_q[20]
      1182.9   data arrival time
      1188.2   data required time
         5.3   slack (MET)

That path was shortened in the RTL afterwards (1e502bb), so the next run
should show more margin there.

======================================  ==========
figure                                  value
======================================  ==========
setup WNS, slow corner                  +5.3 ps
setup TNS                               0
hold WNS, ideal clocks                  -12.3 ps
placed cells (taps left out)            153,009
SLVT share of placed cells              3.9%
utilization over the L                  53.7%
global placement                        25 minutes on 8 threads
synthesis to detailed placement         64 minutes
======================================  ==========

The SLVT share was counted from the placed database by master name.

Hold is repaired in the flow only after the clock tree. To count the hold
buffers before the entry count was settled, a scratch session loaded the
placed database with both corners, estimated wires from placement and ran
``repair_timing -hold`` with ideal clocks and no margin::

    [INFO RSZ-0046] Found 371 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 371 hold buffers.

The worst of them are SRAM inputs (-12.3 ps at an SRAM's ``wd_in``). With a
built tree the count will move with the skew between each SRAM's clock pin
and its wrapper registers. The database was not saved.

What was not run: clock trees, routing and every sign-off check that needs
them.
