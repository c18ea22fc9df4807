Run p13: the whole flow again from an empty build folder
=========================================================

Main at 5f3e3cf's parents: the flow ran at ca6d616 (the clock tree's far
buffers moved beside their loads, the route step capped at detailed route
iteration 0, the repair stage's scan port buffers fixed), from an empty
build folder on a new machine, with ``make finish`` (log
``build/p13-finish.log``, not committed). The whole sign-off run then ran
at 5f3e3cf, whose only change to the flow's inputs is ``rst_n``'s input
delay in the function mode's constraints (see below); the layout was not
made again for it.

Flow
----

The flow's own table (seconds): synthesis 214, floorplan 88, placement
844, clock tree 607, global route 1,272, route step 1,453, repair stage
with fill cells 2,215, final stages 415; 7,108 in all, peak 31.3 GB in the
repair stage's detailed route.

======================================  =====================================
step                                    figures
======================================  =====================================
clock tree: far buffers                 165 tree buffers more than 25 um from
                                        their loads' mean place (farthest
                                        126.0 um) moved there; 46 left after
                                        legalization (farthest 91.1 um)
clock tree repair                       6,393 hold buffers (run p11: 7,164),
                                        58 setup buffers
global route                            no overflow after 8 extra
                                        iterations, 25.74% of M2 to M7 used,
                                        1,456,333 um
global route repair                     slew: 98 buffers on 49 nets; setup:
                                        305 endpoints, 53 buffers, 119
                                        resized; hold: 612 endpoints, 460
                                        buffers; after it setup -31.9 ps
                                        (``rst_n``, see below), -23.7 ps on
                                        the clock ``clk`` (``u_reader``
                                        ``araddr_q``), hold -3.9 ps
route step                              iteration 0 only
repair stage, before repair             setup -49.97 ps (TNS -947.3), hold
                                        -33.76 ps (TNS -1,370.6)
repair stage                            8 scan ports buffered (``scan_in[7]``,
                                        ``scan_out[4]``, ``[11]`` to
                                        ``[16]``); 1,542 cells changed,
                                        2,812 nets; 165,387 wires taken off
                                        and routed again; detailed route
                                        left 1 violation; no antenna
                                        violation
repair stage, after repair              setup -19.62 ps (TNS -162.0) at the
                                        scoreboard entries' ``ready``
                                        registers, -16.35 ps on ``rst_n``;
                                        hold -2.17 ps; 10 pins over the
                                        slew limit (worst 330.2 ps)
======================================  =====================================

Figures are from ``reports/.../5_grt_repair.rpt`` and ``5_3_eco.rpt`` and
the flow's log. The routed layout (the flow's final picture):

.. image:: images/p13-routed.png

and its clock nets:

.. image:: images/p13-clocks.png

rst_n in the function mode
--------------------------

``rst_n``'s only timing check is a max delay of one period that ignores
clock latency, but its input delay counted from the mean clock arrival at
the registers (620.7 ps at SS), so the port itself was reached after the
bound (global route: -31.9 ps; repair stage: -16.35 ps). No repair can meet
that. The function mode's constraints now count its input delay from the
clock's edge at the port (5f3e3cf). Sign-off ran with the new constraints
on this layout; the flow made the layout with the old ones, which differ
only in that line.

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --out
build/signoff/tile_replay_scheduler -j 12 --record`` (log
``build/p13-signoff.log``). Group results, as printed:

=============  ======  =================================================
group          result  what it read
=============  ======  =================================================
lock, size,    pass
structure,
bench, design,
placement,
coverage,
mutants,
crossings,
gatesim,
equiv, rtl,
grid, macros,
power,
parasitics,
corners
antenna        n/a     the kit has no antenna rules
lvs            open    6 of 7: the GDS lacks 23 M2 wires, vias or pins of
                       the database (first at 204.636, 4.437 um); no short
drc            open    2 of 8: V1.M2.EN.2 48,304, M3.S.6 3,454, M2.S.6
                       520, V1.S.3 30, M2.S.2 5, and the 23 missing M2
                       items
electrical     open    9 of 13: slew over 320 ps on 6 pins at SS (worst
                       330.2 ps, a scoreboard scan input) and 4 at FF
                       (321.3 ps), both modes
slack          open    29 of 36: setup -19.6 ps at SS (14 endpoints,
                       -145.7 ps in all, scoreboard entries' ``ready``
                       from ``compare_masks_q``); hold -14.9 ps at SS (8
                       endpoints, ``scan_in[10]``), -13.9 ps at TT (14)
                       and -16.5 ps at FF (81, -247.6 ps in all,
                       ``core_cpl_data[23]`` to the reorderer's port
                       register), both modes; ``rst_n`` now passes
=============  ======  =================================================

After ``corners``: exceptions, constrained and ir pass; clocks open (11 of
16: clock slew over 60 ps at 22 pins at TT, worst 200.2 ps inside the
scoreboard entries' gated trees; port skew over 62.5 ps at 114 of 1,300
port registers at SS, worst 109.6 ps at ``u_crossing``); sdc fails (22 of
23: the shift mode's ``rst_n`` max delay of 10 ns against the
specification's 1.25 ns); routing open (5 of 22: corner spacing on M2
1,412, M3 10,294 and M4 2,060, which the detailed router did not count);
goals open (the workload's throughput, unchanged). The verdict:
``SIGNOFF FAIL tile_replay_scheduler (not signed off): 20 passed; failed:
sdc; open: routing, drc, lvs, slack, clocks, electrical, goals``, 8,212 s
on 12 threads. Its figures are in ``runs/signoff.csv``.

Own checks (``make -k own-checks`` on this final database, log
``build/p13-own.log``): scan shift passed (17 chains return their
patterns), reset check passed (4 runs, no unknown control in 48 cycles of
each clock), SLVT 4.36%, utilization 55.87% over the L, power idle 8.1%
and partial 35.0% of the workload run (limits 15% and 40%).

What this run shows
-------------------

- The port buffer fix cleared structure, equivalence, gate-level and RTL
  checks, which run p12 failed.
- The clock tree's far buffers: slew misses fell from 32 pins at SS (run
  p11) to 6, and hold repair at the tree needed 771 fewer buffers.
- The DRC rules that failed first in run p12 (V1.M2.EN.2 and the corner
  spacings on M2 and M3) fail again, at nearly the same counts, so they
  follow the repair stage's second detailed route of every net; the route
  step alone (run p11) did not show them. Their cause is not yet found.
- Hold at the ports (``core_cpl_data``, ``scan_in``) misses by up to
  16.5 ps at sign-off after the repair stage read -2.2 ps: the stage
  repairs on its own extraction with the single-corner SPEF at both
  corners, and its margin of 5 ps is short of the difference.

A probe on the flow's small example design for the same platform (gcd,
430 cells) ran the repair stage's reroute (every wire taken off, the
incremental global route, a detailed route of at most nine iterations) as
the fill cell step's hook, and the platform's KLayout deck found the same
markers as without it: no V1.M2.EN.2, M2.S.6, M3.S.6 or V1.S.3, and an
identical GDS, since no net got new guides there. Running the detailed
route a second time, and a hold repair before it, added M4.S.5 markers
(1 nm parallel runs on neighbouring tracks next to the router's patches),
which the stock route had none of. The probe did not reproduce this
run's markers, so their cause stays open. Run p13's ``6_final.def`` holds
19 via definitions (11 of them named ``via1_*``; which nets use them was
not read); the
signal nets' vias were not yet compared with the GDS at a marker.
