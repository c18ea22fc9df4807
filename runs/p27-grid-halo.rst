Run p27: the SRAM grid's halo, the error 6 pass, and the notch's M3 track
==========================================================================

``make finish`` from an empty build folder in a checkout of its own, on 8
threads (detailed routing on 14), with nothing else heavy running during
detailed routing. Two changes from run p26 go into it:

- RTL (0219654): a tile-count error (error 6) takes its pass number from
  the pass end that raised the count check, kept in ``check_pass_q``,
  instead of matching its draw index against the parse tables (design
  review row R55).
- Power grid (d67f250): the SRAM grid's halo is 1 um above and below each
  SRAM instead of 2 um, inside the rows' 2 um halo, so that the core's M5
  straps cross the first rail of the rows above and below every SRAM with
  room for the via enclosure (``flow/scripts/pdn.tcl``; specification,
  Floorplan).

The first detailed route left one violation (below), so a third change went
in from global route on (ff6d95a): an M3 blockage one track wide along the
notch's vertical edge (``flow/route/drt_prepare.tcl``). Global route was
redone from the same clock tree database with the same inputs, and the
detailed route, the fill step and the final stages ran again.

The supply rails beside the SRAMs
---------------------------------

On run p26's floorplan the power grid step warned 21 times ``PDN-0195
Removing 7 via(s) between M2 and M5`` and 7 times ``PDN-0110 No via
inserted``: the core's M5 straps ended at the SRAM grid's 2 um halo, on the
first rail above or below each SRAM, and their via stacks there were
removed. ``make check-floorplan`` now checks every rail of the rows above
and below each SRAM for M2 vias over the SRAM's width (no run without one
wider than 1.5 strap pitches). On run p26's placed database it fails 12
rails, one beside each of the twelve SRAMs, each with no via over its
16.72 um:

================================  ==========  ==========  ===========
SRAM                              rail (um)   p26 vias    p27 vias
================================  ==========  ==========  ===========
prefetch, cores 0 and 1           58.860      0 and 0     3 and 4
prefetch, cores 2 and 3           130.410     0 and 0     3 and 3
prefetch, cores 4 and 5           201.960     0 and 0     3 and 4
prefetch, cores 6 and 7           273.510     0 and 0     3 and 3
reorder banks 0 and 1             130.140     0 and 0     3 and 3
descriptor low and high           144.990     0 and 0     3 and 3
================================  ==========  ==========  ===========

With the 1 um halo the power grid step gives no PDN-0195 or PDN-0110
warning, and all 48 rail rules pass on this run's floorplan and placed
database (``make check-floorplan``: FLOORPLAN CHECK PASSED).

The first detailed route
------------------------

Figures of the first pass, read from the stage logs and reports before the
second pass replaced them:

- synthesis 167,334 cells; placement setup +6.9 ps; clock tree stage after
  repair +0.5 / +3.9 ps with 9,540 hold buffers;
- global route: 0 overflow (27.09% used); the setup repair took the worst
  slack from -114.5 ps to +25.0 ps, then the hold repair's 1,028 buffers
  left setup at -9.0 ps (TNS -18.9 ps, four endpoints, the scoreboard's
  ``ready`` loop and the reorderer's intake) and hold at +7.0 ps;
- detailed route: 52,720, 5,660, 3,386, 77, 8 and 8 violations, then 1
  from iteration 7 to 64 (38 min 43 s, 27.7 GB);
- routed report: setup -35.52 ps, hold -17.50 ps; the threshold voltage
  ECO's 493 swaps brought them to +4.96 ps and +2.70 ps at FF.

The violation left was a Metal Spacing marker on M2 at (143.087, 147.798)
to (143.100, 147.816) um between net ``_159837_`` and the notch, the
obstruction on every layer where the command processor sits. The net ran
down the last M3 track beside the notch's vertical edge (x = 143.073 um,
27 nm from it), which an M3 wire fits, and its VIA23 there reached within
13 nm of the notch on M2 (the via's M2 landing reaches 14 nm either side).
Every M3 track to its left between y = 143 and 148 um was taken, so the
router could not move it, and sign-off's routing check would count the
marker. Taking the net's wires off and running the detailed router again
on the routed database did not route that net alone: the router began a
whole first iteration and stopped on a pin without an access point
(DRT-1231), so that was dropped. The blockage keeps M3 off that last track
for the whole route; the next track's via landings keep their spacing.

Figures
-------

Read from the flow's reports and logs (``3_place_repair.rpt``,
``4_cts_repair.rpt``, ``5_grt_repair.rpt``, ``5_3_routed.rpt``,
``vt_swap.rpt`` and the stage logs in build/flow). Synthesis to the clock
tree ran once; global route, whose inputs did not change, gave the same
figures in both passes.

=============================================  ===============  ===============
figure                                         run p26          run p27
=============================================  ===============  ===============
cells synthesized                              167,711          167,334
placement, setup at SS, ideal clocks           +21.8 ps         +6.9 ps
clock balance: clk group means at SS           648.8 to         668.6 to
                                               690.1 ps         708.7 ps
chain buffers after the clk balance            2,051            2,058
clock balance: hclk group means at SS          175.7 to         309.6 to
                                               196.0 ps         338.0 ps
hold buffers, tree stage                       9,595            9,540
tree stage after repair: setup / hold          +0.2 / +7.3 ps   +0.5 / +3.9 ps
global route overflow                          0 (25.84% used)  0 (27.09% used)
slew repair at global route                    302 buffers      703 buffers
hold buffers, global route repair              263              1,028
global route: setup / hold after the repair    +25.9 / +8.0 ps  -9.0 / +7.0 ps
detailed route violations by iteration         50,828, 5,566,   52,752, 5,670,
                                               3,272, 64, 14,   3,431, 58, 7,
                                               5, 0             7, 0
routed report (5_3): setup / hold              +17.96 / -6.65   -36.86 / -17.31
threshold voltage ECO swaps                    128              500
after the ECO: setup at SS                     +17.96 ps        +6.55 ps
after the ECO: hold at FF / TT / SS            +7.36 / +13.83   +2.89 / +12.30
                                               / +20.97 ps      / +17.52 ps
=============================================  ===============  ===============

The global route repair took setup from -114.5 ps to +25.0 ps, and its hold
repair's 1,028 buffers then left four endpoints under zero (TNS -18.9 ps).
The detailed route began all the same, since the threshold voltage ECO
mends a few picoseconds on so few paths. Worst setup path at global route
(SS)::

    u_scoreboard.compare_masks_q[62] -> u_scoreboard.g_entry[33].u_entry.ready
    698.2  launch clock
    five OR gates of the compare, a 102 ps BUFx12f and an 89 ps BUFx2
    into the AO32 and OR4 tree of the ready term, 1813.6 arrival
    607.2  capture clock (91 ps earlier than the launch)
    -9.0   slack

On the routed layout the same loop reads -36.86 ps (``g_entry[20]``): an
OA211x2 takes 190.6 ps into six loads and a BUFx2 109.4 ps into 21. The
ECO's 23 setup swaps, each cell of the path one flavor faster, took setup
to +6.55 ps in six rounds. Its 489 hold swaps took hold from -17.31 ps to
+2.89 ps at FF; four FF paths stay under the 8 ps that it aims at, with no
swap found that keeps setup. Two swaps mend slew; 44 pins stay over 90% of
their slew limit of 320 ps (``place26244/A`` at 306.6 ps).

The blockage on M3 is an obstruction of the route stage alone: the final
report deletes every obstruction that is not the notch's before it writes
the final database and DEF (``flow/final/final_prepare.tcl``).

Stage times of the second pass (elapsed, from the flow's log): global
route with its repair 47 min, detailed route 36, fill step with the routed
report 3.5, final stages with the ECO 15. The first pass took 8,948 s from
synthesis to the GDS. Detailed routing peaked at 27.9 GB.

Pictures
--------

.. image:: images/p27-routed.png
   :width: 600

The routed block (the flow's final picture).

.. image:: images/p27-congestion.png
   :width: 600

Global route congestion (the flow's final picture).

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --record`` on this
database, both modes and every corner, 12 threads, at ff6d95a (4,760 s, beside
the own checks). Its last line::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 24 passed; failed: ir,
    slack, clocks; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The tool's lines for the figures that decide (report.json)::

    ir drop/VDD pass 1.493 % (at most 2.4), 10.5 mV at
                clkbuf_4_12_0_g_core[4].u_prefetch.slice_clk (19.44, 179.55)
    ir drop/VSS pass 1.503 % (at most 2.4), 10.5 mV at
                clkbuf_leaf_5_g_core[0].u_prefetch.slice_clk (4.158, 15.66)
    ir pending/drop/VSS fail: nothing fails under the pending row
                tile_replay_scheduler:ir:drop/VSS: remove the row
    slack hold/func/SS fail -0.001051 ns, scan_in[3] to
                g_core[1].u_prefetch.buffer_data_q[0][59]/SI; 1 of 68232
                endpoints (hold/shift/SS the same)
    slack setup/func/SS pass 0.006553 ns; hold/func/FF pass 0.002182 ns;
                hold/func/TT pass 0.005434 ns
    clocks port_skew/func/SS/clk fail 0.079533 ns (at most 0.0625),
                u_crossing.snapshot_record_count[23]/CLK at 0.713, mean
                0.6335; 2 of 1300 port registers over (TT 71.2 ps and FF
                64.7 ps fail too; the shift mode's bar is 0.5 ns)
    clocks slew/func/TT fail 78.93 ps (at most 60),
                u_scoreboard.g_entry[31].u_entry.wait_q[21]/CLK; 7 of 33604
                pins over (shift mode the same)
    electrical slew/func/SS pass 0 pins over; worst place26244/A 0.2969 ns
    routing rules pass 0 violations; opens 0 of 178622; shorts 0
    lvs opens pass 0 of 178624 nets open; drc deck pass, 258 rules
    power total pass 97.93 mW on the run test=workload, mode func, corner TT
    size cells pass 1.5083e+05 cells, buffers and ties aside
    goals: bench_jobs_per_cycle 0.9887, bench_completions_per_cycle 0.9887,
           bench_fetch_bits_per_cycle 253.12 (open on their pending rows);
           head latency and die area pass

Groups gatesim (22 of 22, the synthesized and the final netlist, from
three random starts and all ones), equiv, crossings, lvs, drc, grid,
placement, macros, structure, rtl, bench (15 of 15), coverage (99.725% of
lines, 99.111% of branches), mutants (30 of 30, 20 of 20 in control logic),
electrical, parasitics, corners, constrained, exceptions, sdc and routing
pass.

The static drop meets the limit on both rails: 1.49% on VDD and 1.50% on
VSS at 97.93 mW, against run p26's 1.41% and 2.55%, and the worst place on
VSS is no longer above an SRAM. The ir group failed only on its pending row,
which is removed now.

Three misses are new in this run and stay open:

- Hold at SS, -1.05 ps on one scan input path. The flow's ECO had read it
  over 17 ps, because its port budgets counted from a reference pin chosen
  before routing. Run p28 redoes the final stages with the ECO reading the
  routed port budgets (its record); sign-off has not been run on it.
- Port register clock skew: ``u_crossing.snapshot_record_count[23]`` and one
  more port register of clk take their clock 79.5 ps after the mean at SS,
  over the 62.5 ps bar (run p26: 24.8 ps at worst). The same register is
  the capture end of the routed report's worst FF hold path.
- Clock pin slew at TT: 7 of 33,604 clock pins over 60 ps, the worst
  78.93 ps at ``u_scoreboard.g_entry[31].u_entry.wait_q[21]/CLK`` (run p26:
  33.83 ps at worst).

The causes of the last two are not read yet: their clock nets on the routed
layout are the next thing to look at. Neither is a miss that the final
stage's threshold voltage swaps can mend, since clock tree cells are never
swapped.

``runs/signoff.csv`` holds this run's 27 figures (written by ``--record``).

Own checks
----------

``make -k own-checks`` on this database, at ff6d95a:

- ``scan-check``: SCAN CHECK PASSED, 17 chains return their patterns
  (33,597 scan flops traced; 16 chains of 2,069 to 2,083 flops on clk, one
  of 283 on hclk, 0 of 64 bits wrong in each).
- ``reset-check``: RESET CHECK PASSED, 4 runs with no unknown control in 48
  clk and 48 hclk cycles.
- ``slvt-check``: 3.95% of the standard cells are SLVT, at most 32%.
- ``utilization-check``: 58.44% over the L-shaped core (standard cells
  26,539.7 um2, taps 215.2, SRAMs 8,426.9 over 60,201.1), 5.44 points above
  the planned 53%.
- ``power-check`` at TT on the final netlist with extracted parasitics:

  ========  ===================  ======  ========  ========  ======  =======  =======  ========
  run       window (ns)          cycles  total mW  clock mW  seq mW  comb mW  leak mW  SRAMs mW
  ========  ===================  ======  ========  ========  ======  =======  =======  ========
  workload  2,281.2 to 8,051.2   4,616   84.743    27.482    23.768  10.008   0.226    23.492
  idle      101.7 to 2,600.6     1,999   7.690     4.879     1.112   0.152    0.271    1.547
  partial   1,573.8 to 3,873.8   1,840   31.210    11.225    7.439   2.576    0.251    9.970
  ========  ===================  ======  ========  ========  ======  =======  =======  ========

  POWER CHECK PASSED: idle at 10.0% and partial at 34.7% of full load, by
  the standard cells (at most 15% and 40%).
- ``clock-insertion``: clk registers at SS 606.2 / 633.5 / 716.6 ps
  (minimum, mean, maximum; 1st to 99th percentile 612.6 to 665.0 ps), 14
  to 20 tree cells in front of a register; at FF 352.2 / 372.3 / 440.1 ps;
  hclk at SS 321.9 / 348.8 / 359.4 ps. CLOCK INSERTION CHECK FAILED at SS:
  the mean is above the specification's 400 ps (pending row
  ``clock-insertion``); it passes at FF. Run p26 read 611.6 ps.
