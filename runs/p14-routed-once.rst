Run p14: the layout routed once
===============================

Main at 98ccd81, ``make finish`` from an empty build folder on a new
machine (log ``build/p14-finish.log``, not committed), then the whole
sign-off run and the project's own checks on its final database.

What changed from run p13
-------------------------

Runs p12 and p13 repaired on the routed database and then routed every
signal net a second time; their GDS broke V1.M2.EN.2 and the M2 and M3
corner spacings, and lacked 23 M2 items, which run p11's GDS did not show.
To find out whether the second route caused them, and to stop paying for
two detailed routes, this run routes once:

- the scan ports are buffered after the clock tree, before its repair
  (``flow/back/port_buffers.tcl``), not on the routed database;
- the registers at the end of a hold path from a data input with less than
  30 ps of slack get 30 ps more hold uncertainty while the tree's and the
  global route's hold repairs run (``flow/back/port_hold.tcl``);
- the global route repair takes slew and capacitance to 10% under their
  limits and setup to 15 ps over zero (``flow/route/grt_repair.tcl``);
- detailed route runs to the flow's default of 64 iterations, and the fill
  step's hook only extracts and reports (``flow/eco/routed_report.tcl``).

The shift mode's constraints also got the function mode's ``rst_n`` timing
(60b5266). The early sign-off run on this run's placed database
(``signoff run ... --early .../3_place.odb``) passed sdc, 23 of 23 items.

A first try of the port margin (be40a25) gave it to every register that a
data input reaches through any depth of logic (1,375 clock pins on the
placed database). The tree's repair then inserted 10,467 hold buffers, some
on AXI reader setup paths (five on the path to
``u_reader.spare_address_q[32]``), and left setup at -39.3 ps. That try was
stopped in its global route; the margin now goes only to registers that end
a port hold path under 30 ps (98ccd81), and the run started again from the
clock tree.

Flow
----

The flow's own table (seconds): synthesis 235, floorplan 77, placement
908, clock tree 675, global route 2,708, route step 1,803, fill step with
the routed report 220, final stages 563; 7,189 in all, peak 26.5 GB in
detailed route.

=========================  ====================================================
step                       figures
=========================  ====================================================
clock tree                 19 scan ports buffered; the port margin at 682
                           register clock pins; setup: 159 endpoints, 58
                           buffers, 37 resized; hold: 4,290 endpoints, 8,803
                           buffers (run p13: 6,393); after it setup +0.2 ps,
                           hold -3.3 ps (``4_cts_repair.rpt``)
global route               no overflow after 8 extra iterations, 25.88% of M2
                           to M7 used, 1,465,684 um
global route repair        slew: 88 nets, 167 buffers, 15 resized; setup:
                           381 endpoints from -86.1 ps to +15.2 ps, 48
                           buffers, 202 resized; hold: the port margin at 53
                           clock pins, 729 endpoints, 91 buffers. After the
                           incremental route: setup -20.0 ps (TNS -294.3) at
                           ``u_reader.spare_address_q[17]``, hold -12.7 ps
                           at a scoreboard scan input (``5_grt_repair.rpt``)
detailed route             49,409 violations after iteration 0, then 5,330,
                           3,251, 38, 7, 6, 6 and 0 after iteration 7; 25
                           minutes on 14 threads; no antenna violation
routed, flow's extraction  setup -37.7 ps (TNS -343.4) at the scoreboard
                           entries' ``ready`` registers; hold -25.1 ps (TNS
                           -1,192.3) at ``u_crossing.pass_count_q[4]``; slew
                           365.3 ps at a scoreboard entry's clock gate enable
                           and 326.2 ps at one other pin (``5_3_routed.rpt``)
=========================  ====================================================

The routed layout (the flow's final picture):

.. image:: images/p14-routed.png

and its clock nets:

.. image:: images/p14-clocks.png

Worst paths on the routed layout
--------------------------------

From ``5_3_routed.rpt`` (OpenRCX with the platform's rules, one SPEF at
both corners).

Setup, slow corner: ``u_scoreboard.g_entry[41].u_entry.ready`` -37.7 ps,
then nine more ``ready`` registers from -28.1 to -15.9 ps. The registers'
gated entry clocks arrive early against the launching registers, as in
runs p11 and p13.

Hold, fast corner: ``u_reader.pass_parsed`` to
``u_crossing.pass_count_q[4]``, -25.1 ps::

    301.1  clock network delay at the launching register (clk)
    436.2  data arrival, through three hold buffers and three gates
    443.1  clock network delay at the capturing register
      8.0  clock uncertainty, 10.1 library hold time
    -25.1  slack

The capturing register's clock arrives 142 ps after the launching one's.
At global route this endpoint read -6.4 ps. The port registers, which
missed hold at sign-off in run p13, are not among the ten worst.

The global route repair's setup miss, ``u_reader.spare_address_q[17]``
(-20.0 ps), carries five hold buffers from the clock tree's repair after a
gate that it shares with a short path, and its capturing clock arrives
31.9 ps before the launching one (598.4 against 630.3 ps).

Clock tree, read on ``4_cts.odb``: the leaf net that clocks
``u_scoreboard.g_entry[37].u_entry.wait_q[25]`` (run p13's worst clock
slew pin) has one BUFx12 driving 8 sinks spread over 84.8 by 72.1 um.

An incremental repair on the routed layout
------------------------------------------

A probe outside the flow (not part of the build) ran the old repair stage
on a copy of this run's ``5_2_route.odb`` with only the changed nets' wires
taken off: the extraction read setup -37.7 ps and hold -25.1 ps, as the
routed report did; the repair changed 1,193 cells and 2,168 nets (37 hold
buffers), and 1,631 wires were taken off. Its detailed route then counted 1,949,059 violations at 20%
of its first iteration (no violation at 10%), with 33.0 GB in use on 3
threads, and the probe was stopped. A try at main 8c43613 had counted
3.3 million at half the die in the same way, on a route that still had
3,157 violations; this one started from a route with none. Which shapes
the router counted was not read. Until that is found, a repair on this
routed layout costs a whole detailed route, and runs p12 and p13 showed
that one such route does not close timing either.

DRC markers on the layout routed once
-------------------------------------

This run's GDS has the same judged DRC markers as runs p12 and p13 (see
Sign-off), so the second detailed route of those runs did not cause them.
Read in the GDS:

- Each of 6 V1.M2.EN.2 markers drawn at random is a V1 cut stacked under a
  V2 cut at the same place, with no M2 wire: the M2 there is only the two
  vias' own pads (the kit's VIA12 and VIA23, 28 by 18 nm, 5 nm past the
  cut on either side). The deck's one-side enclosure check rings the cut
  with 5 nm plus 2 database units of M2 and then opens that ring by
  2.5 nm, so a strip of exactly 5 nm vanishes. On the kit's deck, a test
  layout of four such stacks gave 4 V1.M2.EN.2 markers with 28 nm pads and
  none with 30 or 32 nm pads.
- Each of 6 M2.S.6 and M3.S.6 markers drawn at random lies between via
  pads on neighbouring tracks, 18 nm apart across and 8 nm along.
- The LVS misses: see the pending row ``lvs``.

A probe outside the flow then routed this run's global route
(``5_1_grt.odb``) again in detail with the M2 pads of VIA12 and VIA23
widened to 30 nm in the database's technology (8 threads): 48,495
violations after iteration 0, then 4,851, 3,009, 75, 19, 19 and 0 after
iteration 6. Its DEF was streamed by the flow's own merge step with a copy
of the technology LEF carrying the same pads (no "Joining path" warning),
and the kit's deck ran on five 20 by 20 um clips of that GDS and of this
run's GDS, at the same places. Markers more than 0.3 um from the clips'
edges:

==============  ===========  ==================
rule            this run     probe, 30 nm pads
==============  ===========  ==================
V1.M2.EN.2      6,506        0
M3.S.6          524          0
M2.S.6          93           0
V1.S.3          4            0
M4.S.5          150          458
==============  ===========  ==================

M4.S.5 is a rule that sign-off does not judge here (stock blocks break it
too); this run's sign-off did not list it. The flow now builds with that
copy of the technology LEF (``flow/tech_lef.py``), from the next run on.

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --out
build/signoff/tile_replay_scheduler -j 12 --record`` (log
``build/p14-signoff.log``).

Own checks (``make -k own-checks`` on this final database, log
``build/p14-own.log``): scan shift passed (17 chains return their
patterns), reset check passed (4 runs), SLVT 4.33%, utilization 56.12%
over the L, power idle 8.0% and partial 34.9% of the workload run (limits
15% and 40%).
