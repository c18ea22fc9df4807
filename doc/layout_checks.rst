Layout checks
=============

Three targets of the requirements are not measured by sign-off, so the
project checks them with its own scripts on the layout: the SLVT share, the
utilization over the L-shaped core and the idle and partial power ratios. You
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
