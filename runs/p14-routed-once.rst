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
Sign-off), so the second detailed route of those runs was not their cause.
Sign-off's routing group noted that no wire of the final database has a
patch (the router's small added shapes), and that extract_parasitics takes
them off. The fill step's hook (``flow/eco/routed_report.tcl``) extracted
parasitics before that step wrote its database, and in runs p12 and p13
the repair stage extracted after its own detailed route: in each of those
runs the database, the DEF and the GDS lost the router's patches. Run p11,
which had no extraction between its route and its database, had none of
these markers.

Read in the GDS:

- Each of 6 V1.M2.EN.2 markers drawn at random is a V1 cut stacked under a
  V2 cut with no M2 wire: the M2 there is only the two vias' own pads (the
  kit's VIA12 and VIA23, 28 by 18 nm, 5 nm past the cut either side). The
  deck's one-side enclosure check rings the cut with 5 nm plus 2 database
  units of M2 and then opens that ring by 2.5 nm, so a strip of exactly
  5 nm vanishes. On the kit's deck, a test layout of four such stacks gave
  4 markers with 28 nm pads and none with 30 or 32 nm pads.
- Each of 6 M2.S.6 and M3.S.6 markers drawn at random lies between via
  pads on neighbouring tracks, 18 nm apart across and 8 nm along.

Probes outside the flow then ran the kit's deck on five 20 by 20 um clips
of three GDS files, each streamed by the flow's own merge step: this run's
final GDS; this run's detailed route database (``5_2_route.odb``, patches
kept) written to DEF and streamed as it was; and a second detailed route
of this run's global route with the M2 pads of VIA12 and VIA23 widened to
30 nm (48,495 violations after iteration 0, 0 after iteration 6, on 8
threads). Markers more than 0.3 um from the clips' edges:

==============  ===========  ===============  ==================
rule            final GDS    route, patches   route, 30 nm pads
==============  ===========  ===============  ==================
V1.M2.EN.2      6,506        0                0
M3.S.6          524          0                0
M2.S.6          93           0                0
V1.S.3          4            0                0
V1.S.4          260          254              0
M4.S.5          150          468              458
==============  ===========  ===============  ==================

So the router's patches alone clear every rule that sign-off judged here;
V1.S.4 and M4.S.5 are rules that stock blocks break too, which sign-off
did not judge. The merge of the route database gave no "Joining path"
warning (the final GDS's merge gave 27), so the missing M2 items of the
LVS check are likely lost patches too; LVS was not run on that GDS. The
wider pads are not used. The fill step's hook now runs after the step has
written its database (``POST_FILLCELL_TCL``); run p15 made the final
stages so and passed sign-off's drc, lvs and routing groups.

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --out
build/signoff/tile_replay_scheduler -j 12 --record`` (log
``build/p14-signoff.log``), 9,532 s. The verdict::

    SIGNOFF OPEN tile_replay_scheduler (not signed off): 21 passed; open:
    routing, drc, lvs, slack, clocks, electrical, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Every miss was on the pending list. Passed: lock, size, structure, design,
bench, coverage, mutants, equiv, gatesim, rtl, placement, crossings, power,
parasitics, corners, grid, macros, exceptions, constrained, sdc (23 of 23,
with the shift mode's new ``rst_n`` bound) and ir. Open:

=============  ==================================================================
group          what it read
=============  ==================================================================
slack          29 of 36: setup -37.7 ps at SS (28 endpoints, -343 ps in all,
               ``compare_masks_q[10]`` to ``g_entry[41].u_entry.ready``); hold
               -25.1 ps at FF (265 endpoints, -1,196 ps in all, the crossing
               register above), -5.8 ps at SS (1, ``scan_in[5]``), -3.5 ps at
               TT (7), both modes. Run p13: setup -19.6, hold -16.5 ps at FF
               with 81 endpoints at ports
electrical     11 of 13: slew on 2 pins at SS, 365.3 ps at a scoreboard entry's
               clock gate enable (run p13: 6 pins at SS, 4 at FF)
clocks         12 of 16: clock slew over 60 ps at 23 pins at TT, worst 159.7 ps
               (run p13: 22, 200.2 ps); port skew over 62.5 ps at 308 of 1,300
               port registers at SS, worst 88.6 ps (run p13: 114, 109.6 ps),
               and at one at TT
drc            2 of 8: V1.M2.EN.2 48,679, M3.S.6 3,394, M2.S.6 548, V1.S.3 22,
               M2.S.2 1, and the missing M2 items
lvs            6 of 7: 26 M2 items of the database missing from the GDS; no
               short
routing        5 of 24: corner spacing on M2 1,423, M3 10,258, M4 2,103, M5
               79, M6 2, and end-of-line misses on M2 to M4; note: no wire
               has a patch
goals          1 of 4: the workload's throughput, unchanged
=============  ==================================================================

The run wrote ``runs/signoff.csv`` (27 figures).

Own checks (``make -k own-checks`` on this final database, log
``build/p14-own.log``): scan shift passed (17 chains return their
patterns), reset check passed (4 runs), SLVT 4.33%, utilization 56.12%
over the L, power idle 8.0% and partial 34.9% of the workload run (limits
15% and 40%).

What this run shows
-------------------

- One detailed route of the whole block converges: 0 violations after
  iteration 7, 25 minutes on 14 threads, 26.5 GB.
- The port hold margin worked where it was aimed: sign-off's hold misses
  at ports fell to one endpoint at SS (-5.8 ps, ``scan_in[5]``), against 81
  at FF in run p13. It cost 2,410 more hold buffers at the tree than run
  p13 needed.
- Without a repair after the route, the routed layout keeps what routing
  cost on internal paths: hold at FF -25.1 ps behind clocks that arrive
  142 ps apart, and setup -37.7 ps at the scoreboard's gated ``ready``
  registers. Both come from clock arrival differences that the tree leaves
  between gated and free branches, so balancing the tree is the next step,
  not another margin.
- The judged DRC rules that runs p12 to p14 broke are absent from sample
  windows of this run's route database, which kept the router's patches;
  the final database had lost them to an extraction before it was written.
  The LVS and routing misses likely come from the same loss. The hook
  that extracted now runs after the write; run p15 shows the result.
