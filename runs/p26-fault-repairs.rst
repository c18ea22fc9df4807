Run p26: the RTL with the fault repairs, rebuilt to the GDS
===========================================================

``make finish`` from an empty build folder in a checkout of 6045948 of its
own, on 8 threads (detailed routing on 14), with nothing else running
during detailed routing. Its RTL is the RTL after the throughput changes
with the repairs of review rows R49 to R53 (a faulty segment beat steered
to its core, a record beyond ``tile_count`` reported at the pass end, the
completion stream held before an abort's flush, flush and DONE waiting for
every slice's words, the snapshot request held through a core reset). The
flow's scripts and settings are those of run p24. Later commits up to the
sign-off run change only the bench, its cases and the documents, not the
RTL, the constraints or the flow.

Figures
-------

Read from the flow's reports and logs (``3_place_repair.rpt``,
``4_cts_repair.rpt``, ``5_grt_repair.rpt``, ``5_3_routed.rpt``,
``vt_swap.rpt`` and the stage logs in build/flow).

=============================================  ===============  ===============
figure                                         run p20          run p26
                                               (frozen RTL)
=============================================  ===============  ===============
cells synthesized                              159,982 (p5)     167,711
cells, buffers and ties aside (size check)     \-               151,070
placement, setup at SS, ideal clocks           +3.1 ps          +21.8 ps
clock balance: clk group means at SS           \-               648.8 to
                                                                690.1 ps
chain buffers (clk and hclk)                   2,015            2,051
hold buffers, tree stage                       9,657            9,595
tree stage after repair: setup / hold          +2.3 / +4.8 ps   +0.2 / +7.3 ps
global route overflow                          0                0 (25.84% used)
slew repair at global route                    229 buffers      302 buffers
hold buffers, global route repair              402              263
global route: setup / hold after the repair    +21.8 / +7.4 ps  +25.9 / +8.0 ps
detailed route violations by iteration         49,666, 5,365,   50,828, 5,566,
                                               3,117, 75, 7,    3,272, 64, 14,
                                               7, 3, 0          5, 0
routed report (5_3): setup / hold              +16.06 / -0.56   +17.96 / -6.65
threshold voltage ECO swaps                    261 (p24)        128
after the ECO: setup at SS                     +15.13 ps        +17.96 ps
after the ECO: hold at FF / TT / SS            +8.01 / +11.29   +7.36 / +13.83
                                               / +18.60 ps      / +20.97 ps
pins over 90% of their slew limit after it     1 (313.5 ps)     0
=============================================  ===============  ===============

Before the ECO, hold read -6.65 ps at FF, -3.64 ps at TT and -0.64 ps at SS.
The ECO's 128 swaps (118 capture scan flops from the L to the R flavor, 10
AO21 and OR4 gates toward a slower flavor) took every hold path positive.
One FF path stays at +7.36 ps, under the 8 ps that the ECO aims at: its
rounds 2 and 3 found no swap for it that kept setup (``vt_swap.rpt``).

Worst setup path at global route (SS)::

    u_reader.bin_offer_tile[2] -> u_distributor.cost[78]
    660.1  launch clock; 23-load and 15-load buffers on the offered tile
    the distributor's cost compare and least-loaded select, 1754.3 arrival
    580.3  capture clock (80 ps earlier than the launch)
    +25.9  slack

Stage times (elapsed, from the flow's log): synthesis 5 min, floorplan 2,
placement 17, clock tree 21, global route with its repair 23, detailed
route 40, fill step with the routed report 5, final stages with the ECO
16; 7,635 s in all. Detailed routing peaked at 26.5 GB.

Pictures
--------

.. image:: images/p26-routed.png
   :width: 600

The routed block (the flow's final picture).

.. image:: images/p26-congestion.png
   :width: 600

Global route congestion (the flow's final picture).

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --record`` on this
database, both modes and every corner, 12 threads, started at e032c8b
(5,436 s in all). Its last line::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 26 passed; failed: ir;
    open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tool's lines for the figures that decide (report.json)::

    slack hold/func/FF pass 0.007363 ns, u_reorderer.g_port[5].u_port.skid_data_q[3]/QN
                                        to u_scoreboard.u_desc_low.write_data_q[2]/SI
    slack setup/func/SS pass 0.017964 ns, u_scoreboard.compare_masks_q[48]/QN
                                        to u_scoreboard.g_entry[33].u_entry.ready/D
    slack hold/func/TT pass 0.013833 ns; hold/func/SS pass 0.020974 ns
    clocks port_skew/func/SS/clk pass 0.024776 ns (at most 0.0625), 0 of 1298 over
    clocks slew/func/TT pass 33.83 ps (at most 60), 0 of 33588 pins over
    electrical slew/func/SS pass 0 pins over; worst 0.2762 ns (at most 0.32)
    routing rules pass 0 violations; opens 0 of 177702; shorts 0
    lvs opens pass 0 of 177704 nets open; drc deck pass, 258 rules
    power total pass 98.29 mW on the run test=workload, mode func, corner TT
    ir drop/VDD pass 1.408 % (at most 2.4), 9.86 mV at g_core[4].u_prefetch.u_sram.u_macro
    ir drop/VSS fail 2.5461 % (at most 2.4), 17.8 mV at
                clkbuf_4_5__f_g_core[1].u_prefetch.slice_clk (36.18, 58.86)
    goals: bench_jobs_per_cycle 0.9887, bench_completions_per_cycle 0.9887,
           bench_fetch_bits_per_cycle 255.67 (open on their pending rows);
           head latency and die area pass

The shift mode reads the same hold slacks. Groups gatesim (22 of 22, the
synthesized and the final netlist, from three random starts and all
ones), equiv, crossings, lvs, drc, grid, placement, macros, structure,
rtl, bench, coverage and mutants pass.

The VSS drop sits in one row of cells at y = 58.86 um, x = 34 to 41 um
(24 supply pins over 2.4% in ``ir/VSS.voltage.csv``): the first VSS rail
above the SRAMs of cores 0 and 1, whose top edge is at 56.78 um. Read from
the database: the core grid's M5 straps over that span start at 58.84 um,
at the SRAM grid's 2 um halo, and the M2 to M5 via stacks begin on the
rail above (59.40 um), so this rail is fed along M1 and M2 from the
straps beyond the SRAMs' width. In this run the leaf buffer
``clkbuf_4_5__f_g_core[1].u_prefetch.slice_clk`` and hold buffers sit on
it. Run p20, with the same grid, read 1.45% on VSS. The miss stands in
``signoff/pending`` until the grid or the placement at the SRAMs' halo is
changed in a layout run.

``runs/signoff.csv`` holds this run's 27 figures (written by ``--record``).

Own checks
----------

``make -k own-checks`` on this database, at e032c8b:

- ``scan-check``: SCAN CHECK PASSED, 17 chains return their patterns
  (33,581 scan flops traced).
- ``reset-check``: RESET CHECK PASSED, 4 runs with no unknown control in 48
  clk and 48 hclk cycles.
- ``slvt-check``: 3.88% of the standard cells are SLVT, at most 32%.
- ``utilization-check``: 58.27% over the L-shaped core (standard cells
  26,440.0 um2, taps 215.2, SRAMs 8,426.9 over 60,201.1), 5.27 points above
  the planned 53%.
- ``scan-check`` shift: 17 chains (16 of 2,068 to 2,082 flops on clk, one
  of 283 on hclk), 0 of 64 bits wrong in each.
- ``power-check`` at TT on the final netlist with extracted parasitics:

  ========  ===================  ======  ========  ========  ======  =======  =======  ========
  run       window (ns)          cycles  total mW  clock mW  seq mW  comb mW  leak mW  SRAMs mW
  ========  ===================  ======  ========  ========  ======  =======  =======  ========
  workload  2,281.2 to 8,051.2   4,616   85.111    27.951    23.722  9.953    0.223    23.492
  idle      101.7 to 2,600.6     1,999   7.697     4.907     1.097   0.147    0.266    1.547
  partial   1,573.8 to 3,873.8   1,840   31.380    11.503    7.417   2.490    0.247    9.970
  ========  ===================  ======  ========  ========  ======  =======  =======  ========

  POWER CHECK PASSED: idle at 9.98% and partial at 34.74% of full load
  (at most 15% and 40%). The workload window is that of the first of the
  workload run's ten replays, the case ``workload`` at a completion delay
  of 24 cycles.
- ``clock-insertion``: clk registers at SS 584.6 / 611.6 / 636.7 ps
  (minimum, mean, maximum; 1st to 99th percentile 592.2 to 628.8 ps), up
  to 19 tree cells in front of a register; at FF 347.7 / 363.3 / 380.2 ps;
  hclk at SS 161.4 / 170.6 / 184.4 ps. CLOCK INSERTION CHECK FAILED at SS:
  the mean is above the specification's 400 ps (pending row
  ``clock-insertion``); it passes at FF.
