p1: first synthesis and placement
=================================

The first run took the whole RTL at 64 scoreboard entries (the units as
first written, before the scoreboard was committed in c672b21) through
synthesis, the floorplan, scan swap, global placement with scan stitching,
detailed placement and setup repair, with the outline at 297 um.

Synthesis
---------

Yosys mapped the design to 168,235 cells, 150,221 of them neither buffers nor
ties, with 34,666 flops and 30,600 um2 of cell area. The plan had assumed
about 50,000 cells and 10,000 um2. Counting each cell into the unit whose
flops its fan-out reaches first gave this split:

============================  ========  ========  ==============
unit                          cells     flops     planned cells
============================  ========  ========  ==============
eight segment prefetchers     76,330    14,840    15,200
draw scoreboard               43,272    11,742    23,000
visibility reader             23,085    4,091     4,500
tile distributor              9,826     1,734     1,200
completion reorderer          9,304     1,797     4,000
issue arbiter                 1,528     9         1,500
clock crossing                1,293     358       500
register file                 1,090     229       2,000
============================  ========  ========  ==============

The units hold what the specification asks of them: a 16-entry job queue, a
one-beat write buffer and a four-word output buffer in every slice, 165 flops
in every scoreboard entry, two bins of 8 unfinished ones per core in the
distributor. The plan's estimates did not count that storage, and ASAP7's
cells are small, so each flop brings about three more cells with it.

The specification sets the entry count, within 48 to 96, to come nearest
50,000 cells. That is 48, the least, so the next run uses 48.

Placement
---------

After repair, setup at the slow corner met with 0.8 ps to spare and no
negative slack. The worst endpoints were a scoreboard entry's ready bit and
the reader's AR address register::

    u_scoreboard.g_entry[63].u_entry.ready/D   1183.37  1182.53    0.84 (MET)
    u_reader.araddr_q[31]/D                    1176.11  1168.10    8.00 (MET)
    u_reorderer.intake_data_q[6]/D             1189.27  1178.18   11.09 (MET)

Hold with ideal clocks read -12.4 ps, on SRAM address inputs, which need 50
ps of hold. Hold is not repaired before the clock tree, so the number of hold
buffers on the SRAM inputs was not counted in this run.

What was not run: clock trees, routing and every sign-off check that needs
them.
