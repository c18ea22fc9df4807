p12: repair on the routed database, and a clean detailed route
===============================================================

Run p12 kept run p11's results up to its detailed route (the route step,
iterations 0 to 2, 3,157 violations left) and added a stage after it:
``flow/eco/eco_repair.tcl``, the hook of the fill cell step (5_3). The
stage extracts the routed layout's parasitics, repairs on them, and routes
every signal net again in detail. Main at 4eff9d5, 14 threads.

Why a repair on the routed layout
---------------------------------

Run p11's global route repair read hold at -1.8 ps at the fast corner and
setup at -11.1 ps at the slow one, on global route parasitics; sign-off
read -30.3 ps and -35.3 ps on the routed layout. The stage's extraction of
the same routed database (OpenRCX with the platform's rules, the same
SPEF at both corners) read the sign-off figures to the tenth of a ps
(``5_3_eco.rpt``, "Routed, before repair")::

    worst slack max -35.3155
    tns max -695.6158
    worst slack min -30.3379
    tns min -4302.2202
    _183499_/A                            320.0000  369.4948  -49.4948 (VIOLATED)

So the repairs in the stage work on figures that agree with sign-off's.

The stage
---------

==========================================  ==============================
step                                        result
==========================================  ==============================
extraction and loading at both corners      4 min 30 s
scan ports buffered                         12 (sign-off had named 9)
slew and capacitance repair                 14 buffers on 12 nets
setup repair, 5 ps margin                   48 endpoints, 14 buffers, 42
                                            cells resized (30 to a faster
                                            threshold voltage); ended at
                                            -1.4 ps on ``rst_n`` (see below)
hold repair, 5 ps margin                    823 endpoints under the
                                            margin, 174 buffers, +5.0 ps
legalization of the changed cells only      1,387 cells, 582.4 um in all,
                                            27.0 um at most
detailed route of every signal net          62 min 9 s, peak 31.8 GB
extraction again and report                 7 min 45 s
whole stage                                 94 min 47 s
==========================================  ==============================

Nets changed by the repair are estimated from placement until routed; the
extracted parasitics stay on every other net. The global route's
parasitics could not serve: with them as source the repair stopped
(RSZ-0074, the guides of a routed net reached one of its three pins), and
loaded ahead of the extracted ones they stopped it before it began
(EST-0104).

Cells whose master, place and connections were unchanged were locked
during legalization, so only new, resized and reconnected cells could
move.

The first attempt
~~~~~~~~~~~~~~~~~

The first attempt (setup repaired to 0 ps: +0.2 ps with 11 buffers and 31
resized cells; hold to 5 ps with 177 buffers) took the wires off the
2,584 changed nets only and kept the rest of run p11's routing. The
detailed route's first iteration then counted 1,905,500 violations at a
fifth of the die and 3,277,276 at half of it: it routed every net again
over the old wires. It was stopped there, and the stage now takes the
wires off every signal net (166,148) and routes them all from their
guides; the global route keeps its guides for the nets that the repair
left alone.

Detailed route
--------------

==========  ============  ===============
iteration   time          violations after
==========  ============  ===============
pin access  9 min 20 s    \-
0           22 min 50 s   49,685
1           19 min 47 s   5,101
2           12 min 32 s   3,245
3           4 min 12 s    94
4 and 5     10 s          16
6           2 min 1 s     1
7 and 8     14 s          1
==========  ============  ===============

The router ran iterations 0 to 8 (``-droute_end_iter 9``) and kept one
violation: a metal spacing on M2 between net ``net29712`` and the notch's
obstruction at (143.087, 147.798) um, on the notch's inner edge
(``5_3_eco_drc.rpt``). Run p11's route step had stopped after iteration 2
with 3,157. The antenna check after the route found no violation, so no
repair round ran. Wire length 1,150,641 um, 1,785,007 vias.

After the repair
----------------

The stage's extraction of the new routing read (``5_3_eco.rpt``, "Routed,
after repair")::

    worst slack max -27.3060
    tns max -166.5639
    worst slack min -3.5309
    tns min -4.3841

    u_scoreboard.g_entry[21].u_entry.ready$_SDFF_PP0_/D  1692.71 1720.02  -27.31 (VIOLATED)
    u_scoreboard.g_entry[30].u_entry.ready$_SDFF_PP0_/D  1688.92 1705.24  -16.33 (VIOLATED)
    u_scoreboard.g_entry[4].u_entry.ready$_SDFF_PP0_/D   1685.59 1701.65  -16.06 (VIOLATED)
    u_reset_synchronizer.meta_q$_DFF_P_/D                1239.00 1239.53   -0.53 (VIOLATED)
    g_core[2].u_prefetch.u_sram.u_macro/we_in             378.46  374.93   -3.53 (VIOLATED)

Hold went from -30.3 to -3.5 ps, TNS from -4,302 to -4.4 ps. Setup went
from -35.3 to -27.3 ps, TNS from -695.6 to -166.6 ps: every net was routed
anew, so the scoreboard entries' ``ready`` paths, repaired to +5 ps on the
old routing, came out up to 32 ps worse on the new one. Slew over the
limit fell from 38 pins to 27 (worst 344.95 ps against 320). The setup
misses are those of the scoreboard entries' gated clocks, which arrive
early (see the clock tree below), and of ``rst_n`` in the function mode,
whose constraint leaves about one buffer's delay.

The clock tree's far buffers
----------------------------

A probe on run p11's routed database (odb, every net of type CLOCK) found
192 clock nets whose driver lies more than 25 um from the mean place of
its loads or more than 60 um from one of them: prefetch slice clocks
driven from x = 57.6 um, the right edge of the prefetch SRAM pairs, for
registers at x = 10 to 15 um; scoreboard store clocks driven from x = 92.1
um, the left edge of the descriptor SRAMs; scoreboard entry clocks driven
from x = 141.0 um, the notch's edge. The worst scoreboard entry leaf,
``clknet_3_2__leaf_u_scoreboard.g_entry[34].u_entry.entry_clk``, runs from
its buffer at (154, 142) um to ten registers at (126 to 135, 192 to 201)
um and a dummy load beside the buffer, about 36 fF in all; one of those
registers, ``wait_q[29]``, is where sign-off read the worst clock slew,
180.3 ps at TT. The tree builder placed those buffers
over the SRAMs and in the notch, and the legalization after it moved them
to the edges. This run does not change the tree; the clock slew and the
scoreboard setup misses that follow from it stay open.

Final stages and sign-off
-------------------------

The final stages ran on the repaired database (17,086 s for the whole
flow in its own table). The whole sign-off run on this layout
(``signoff run signoff/tile_replay_scheduler.toml -j 8 --record``) did not
end: the machine that ran it was replaced before its last groups, so it
gave no verdict and recorded nothing in ``runs/signoff.csv``, and its
reports are lost. What its log had printed by then:

=============  ======  =================================================
group          result  what it read
=============  ======  =================================================
lock           pass
design         pass
size           pass
bench          pass
coverage       pass
mutants        pass
placement      pass
grid           pass
antenna        n/a
structure      fail    3 combinational loops through ``port_buffer_2``,
                       ``_10`` and ``_11``, and 3 nets with two drivers
                       (``scan_out[7]``, ``[9]``, ``[10]``)
equiv          fail    5 registers differ from synthesis, and the loops
gatesim        fail    11 of 22 runs
rtl            fail    6 registers, and the loops
lvs            open    6 of 7 items; no short (run p11 had 85); the GDS
                       lacks 29 M2 wires or vias of the database
drc            open    2 of 9 items; rules that run p11's GDS passed now
                       fail: V1.M2.EN.2 48,327 markers (spread over the
                       whole core, about 1,000 a 20 um window), M3.S.6
                       3,346, M2.S.6 494, V1.S.3 20, M4.S.2 2, M2.S.2 1;
                       run p11's M4.AUX.3, V4 and V5 markers are gone
=============  ======  =================================================

The structure, equivalence, gate-level and RTL failures come from the
port buffers: the stage buffered three outputs that a buffer already
drove and kept that driver on the port's net (see the stage's comment in
``flow/eco/eco_repair.tcl``); the stage now buffers only the nine ports
that run p11's sign-off named. The project's own checks on this final
database: the reset check passed (4 runs), the SLVT share was 4.33%,
utilization 55.95%, and the scan shift simulation failed to compile, with
four drivers on ``scan_out`` from the same fault. The power check's result
was not read before the machine was replaced.

The new DRC markers came with the repair stage's second detailed route;
their cause was not found on this run (the router's set-up lines in the
route step's and the stage's logs match, and the DEFs hold one V1 via,
VIA12, 517,665 of them after the route step and 518,752 after the stage).
