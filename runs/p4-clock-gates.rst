p4: clock gates and chains grouped by clock gate
================================================

The fourth run takes the RTL with the clock gates that the idle and partial
power budgets need (the reader, distributor, scoreboard, reorderer and
crossing gated, 225 clock gates in all) and scan chains grouped by clock
gate before they are cut (1d9880c), through the same flow as p3.

==============================================  ==========  ==========
figure                                          p3          p4
==============================================  ==========  ==========
cells after synthesis                           159,413     160,077
cell area after synthesis (um2)                 29,385      29,454
setup WNS placed, ideal clocks, slow corner     +21.6 ps    +3.5 ps
setup TNS placed                                0           0
hold endpoints under 8 ps after the tree        10,042      3,438
hold buffers after the tree                     11,442      7,548
hold WNS after the tree's repair                -52.5 ps    +4.1 ps
setup WNS after the tree's repair, slow corner  +6.9 ps     +0.6 ps
==============================================  ==========  ==========

Grouping the chains by clock gate took the hold misses left after the
tree's repair from 25.8 ns of TNS to none: a chain now crosses between
gated branches once a group. The worst placed setup path runs through a
scoreboard entry's ready logic (``u_scoreboard.g_entry[17].u_entry.ready``,
+3.5 ps), which the gates did not touch; the tile-affinity compare that
was worst in p3 no longer leads.

The repair cloned the reorderer's clock gate
(``clone_1_u_reorderer.u_gate.u_icg``) to meet its enable's setup, whose
clock reaches the gate 220 ps before the registers (423.8 ps of setup
skew on that check, uncertainty included).

Global route
------------

Global routing needed 27 of its 30 extra iterations to clear overflow, and
ended with none: 27.7% of the M2 to M7 resources (45.6% on M2, 48.2% on
M3) and 1,577,559 um of wire, against 23.7% and 1,376,067 um in p3. The
setup repair in the stage's hook then stalled at -186.5 ps (TNS -24.3 ns)
on ``scan_out[8]``: grouping by clock gate leaves each chain's last flop
wherever its last group lies, often far from the scan ports on the top
edge, and the port's budget is half a period in function mode too. The
chains must end next to their ports (for example, by cutting each chain so
that its last group is the one nearest its port), and the extra wire of the
grouped chains needs a look before the next run. The run was stopped here.
