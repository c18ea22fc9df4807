Run p19: threshold voltage ECO to 8 ps of hold
==============================================

Run p18's routed layout passed sign-off's slack with hold at +3.07 ps at
FF, where 221 FF hold endpoints read under 8 ps. Timed flat inside a chip,
hold of a block of this kind reads a few picoseconds worse than alone, so
that margin is too thin to hand over. The threshold voltage ECO now aims
at 8 ps of hold (was 3), and its setup target stays at 3 ps
(``flow/final/vt_swap.tcl``, a2fd839).

Flow
----

The build folder of run p18 was copied, and ``make finish`` at a2fd839
(log ``build/p19-final.log``, not committed) kept every stage up to the
routed report, since their inputs' content is unchanged, and ran the final
stages again: 18 minutes with the GDS. The layout's wires and placement
are run p18's, so run p18's picture stands for it
(``runs/images/p18-routed.png``).

Excerpts of ``vt_swap.rpt``::

    before: setup 16.06 ps, hold -0.56 ps
    hold round 1: 100 paths under 8.0 ps, 98 swaps; worst now 3.65 ps
    hold round 2: 100 paths under 8.0 ps, 98 swaps; worst now 7.58 ps
    hold round 3: 58 paths under 8.0 ps, 54 swaps; worst now 7.58 ps
    hold round 4: 4 paths under 8.0 ps, 0 swaps; worst now 7.58 ps
    slew: 0 pins over their limit after the swaps:
    after 251 swaps: setup 15.13 ps, hold 7.58 ps

=================================  ===========  ===========
flow's extraction, slow and fast   run p18      run p19
=================================  ===========  ===========
swaps                              36           251
worst setup                        +16.06 ps    +15.13 ps
worst hold                         +3.07 ps     +7.58 ps
pins over their slew limit         0            0
=================================  ===========  ===========

Of the 251 swaps, 244 moved a cell from LVT to RVT and 6 from SLVT to LVT
(234 of them scan flops that launch a hold path, 56 of those the reorder
ports' ``pin_data_q`` registers), and one was the slew swap of run p18.
Four hold endpoints stay between 7.58 and 8 ps, where no cell on the path
could be swapped without breaking the other targets. The lowest setup
slack after a swap was 15.13 ps.

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --record --out
build/signoff/tile_replay_scheduler -j 12`` from a worktree at a2fd839
(log ``build/p19-signoff.log``, not committed), 8,678 s, both modes,
every corner, with the pending row ``goals`` alone. A second whole run on run p18's
database with the stale rows removed was stopped after 32 minutes to make
room for this one.

The verdict::

    SIGNOFF OPEN tile_replay_scheduler (not signed off): 27 passed; open:
    goals; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Every group passed but goals, which reads 0.9992 jobs, 0.9771 completions
and 252.53 fetched bits a cycle, as in every run since the RTL froze.
``runs/signoff.csv`` holds this run's figures.

=====================  ===========================  ===========================
worst slack            run p18                      run p19
=====================  ===========================  ===========================
setup, SS              +11.98 ps                    +12.41 ps
setup, TT              +177.19 ps                   +174.39 ps
hold, SS               +9.96 ps                     +19.00 ps
hold, TT               +8.42 ps                     +11.29 ps
hold, FF               +3.07 ps                     +7.58 ps
FF hold endpoints      221                          4
under 8 ps
=====================  ===========================  ===========================

The worst setup path is still the input ``core_cmd_ready[2]`` to
``g_core[2].u_prefetch.buffer_write_q[0]``; the worst hold path at FF is
now ``u_reorderer.g_port[2].u_port.pin_data_q[0]`` to the same port's
``skid_data_q[0]``, one of the four paths that the ECO left under 8 ps.
The shift mode reads the same hold figures and setup +582.18 ps at SS.

Other groups, read from its ``report.json``:

=============  ===============================================================
group          what it read
=============  ===============================================================
clocks         16 of 16: clock pin slew at TT 44.89 ps, 0 of 32,370 pins
               over 60; port register skew on clk 29.5 ps at SS and 24.9 ps
               at TT against 62.5, on hclk 11.2 ps against 125
electrical     13 of 13: worst slew 311.1 ps at SS against 320, worst load
               13.7 fF against 23.0
power, ir      75.32 mW on the workload run at TT; static drop 1.43% on VDD
               and 1.19% on VSS against 2.4%
routing        6 of 6: 0 violations, 0 opens of 170,762 signal nets, 0
               shorts, 1,151,720 um of wire (run p18's)
drc, lvs       3 of 3 and 7 of 7, with the same notes as run p18 (169 of
               841 windows; no LVS deck, metal traced to the cells' pins)
=============  ===============================================================

The project's own checks on this database (``make -k own-checks``, log
``build/p19-own.log``, not committed) all pass: scan shift through 17
chains, 4 reset runs with no unknown control output, SLVT share 4.27%,
utilization 56.52% over the L, idle power 10.45% and partial power 36.73%
of the workload's.
