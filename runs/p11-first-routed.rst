p11: the first routed database, GDS and whole sign-off run
==========================================================

Run p11 restarted from the clock tree (main at d7e49a7; the clock tree
stage ran again, because a comment in ``flow/back.mk`` had changed, and
gave p10's figures: 7,164 hold buffers). It changed only the global route
stage's repair, from the log of runs p9 and p10:

- Setup is repaired without buffer removal. In p9 and p10 every large step
  back of the worst slack during the setup repair (-64.6 to -182.8 ps at
  the 30th pass, -60.7 to -192.5 ps at the 220th) came with a removed
  buffer, which the repair then undid, and the incremental route stopped
  with GRT-0229 three passes after the fifth such undo.
- Hold is repaired to 0 ps at global route (see the first attempt below).
- After detailed route, antennas get one round of repair, not five.

First attempt
-------------

The first attempt (main at 95c6b62 with the setup change, 8 threads) ran
the setup repair to its end without a stop: 181 endpoints, the worst slack
from -101.9 to -7.2 ps with one endpoint left, 46 buffers inserted, 135
cells resized (103 of them to a faster threshold voltage), 22 pin swaps and
2 clones, in about 14 minutes. Its hold repair, to the flow's margin of
20 ps, then found 24,356 endpoints under the margin. At about 1.7 s a pass,
TNS below zero went from -4,835.6 to -53.1 ps within about 420 passes; the
next 110 passes inserted buffers for endpoints that were above zero but
under the margin, and TNS stayed there. At that rate the margin could not
be reached within the session, so the attempt was stopped at pass 530 and
the stage kept nothing.

A second attempt beside it, with M2's global route adjustment at 0.25 in
place of 0.4 (the third probe of run p8), read worse, not better, once pin
access was in: -108.6 ps and 247 endpoints before the setup repair (against
-101.9 ps and 181), 6 extra iterations to no overflow, 1,448,442 um of wire,
and -20.4 ps at its 472nd repair pass against -7.2 ps at the end with 0.4.
It was stopped there, and 0.4 stays.

The completed stage
-------------------

With hold repaired to 0 ps (main at d7e49a7, 8 threads), the stage ended in
46 min 55 s (peak 5.2 GB) and wrote ``5_1_grt.odb``:

==============================================  ===========  ===========
figure                                          p9 / p10     p11
==============================================  ===========  ===========
extra iterations to no overflow                 8            8
wire length after global route (um)             1,454,792    1,454,792
setup WNS before the repair, slow corner        -101.9 ps    -101.9 ps
repair of slew and capacitance                  88 buffers   88 buffers
setup WNS at the end of the setup repair        stopped      -7.2 ps
hold endpoints under 0 ps, fast corner          \-           405
hold buffers at global route                    \-           151
overflow after the repair's incremental route   \-           none
==============================================  ===========  ===========

The hold repair took 532 s and ended at +0.011 ps. Detailed placement then
moved cells by 543 um in total, at most 19.2 um. The stage's own report
(``5_grt_repair.rpt``, global route parasitics after the incremental route
and detailed placement) read::

    worst slack max -11.1
    tns max -50.0
    worst slack min -1.8

    u_reset_synchronizer.meta_q$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 1239.35 1246.59   -7.24 (VIOLATED)
    u_scoreboard.g_entry[18].u_entry.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1702.60 1713.66  -11.06 (VIOLATED)
    u_scoreboard.g_entry[36].u_entry.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1700.21 1710.96  -10.74 (VIOLATED)
    u_scoreboard.g_entry[31].u_entry.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1701.99 1712.08  -10.09 (VIOLATED)
    u_scoreboard.g_entry[37].u_entry.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1701.04 1706.92   -5.88 (VIOLATED)

Eight scoreboard entries' ``ready`` registers miss setup by up to 11.1 ps.
The path from ``rst_n`` to the reset synchronizer misses by 7.2 ps for a
reason in the constraints, not the layout: the input delay of 625 ps
counts from the mean clock arrival (596 ps), while the ``set_max_delay``
of 1,250 ps on the same path ignores clock latency, so the path has about
29 ps left for a buffer and the flop's setup::

        625.0 1221.0 ^ input external delay
     1   17.4 1245.9 ^ input709/Y (BUFx6f_ASAP7_75t_SL)
       1250.0 1250.0   max_delay
        -10.7 1239.3   library setup time
                -7.2   slack (VIOLATED)

The layout at global route is ``images/p11-global-route.png``: the four
back-to-back prefetch SRAM pairs in the column 22 um from the left edge,
the descriptor pair above the scoreboard in the vertical leg, and the
reorderer's pair under the notch, with the cells spread over the L. The reports
folder still holds ``congestion-10.rpt`` to ``congestion-25.rpt`` from an
older run; this run's route reached no overflow after 8 iterations and
wrote only ``congestion-5.rpt``, and no ``congestion_post_repair.rpt``.

Timing was nearly met, with no overflow, so the chain went on to detailed
route.

Detailed route
--------------

Detailed route (14 threads, at most three iterations, numbered 0 to 2)
took 61 min 29 s, with a peak of 26.9 GB, well under the 45 GB that run
p3 needed:

==========================  ==========  ==================
step                        time        violations after
==========================  ==========  ==================
pin access                  9 min 33 s  \-
iteration 0                 20 min      49,367
iteration 1                 18 min 50 s 5,248
iteration 2                 9 min 12 s  3,157
==========================  ==========  ==================

The 3,157 left after iteration 2, by layer (``5_2_route.log``)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
    CutSpcTbl            0      0      0      0     75      0     31      0      1      0      0
    EOL                  0    192      0     39      0     25      0      1      0      0      0
    Metal Spacing       49     33      0    482      0     19      0      1      0      1      1
    Recheck             24    425      0    313      0     37      0      0      0      0      0
    Short                0     75      1     90      0     22      0      1      0      0      0
    eolKeepOut           0    972      0    147      0     92      0      6      0      1      1

The count was still falling by about 40% an iteration when the cap ended
it, and iteration 2 took half the time of iteration 1, so more iterations
would have cleared more of it. The antenna check after detailed route found
no net or pin violation, so no repair round ran. The routed wire length is
1,149,135 um with 1,781,045 vias; M3 carries 471,606 um.

The markers cluster at the notch's inner corner and in the lower leg's
cell area (``images/p11-routed.png``, the routed layout with the markers
as white crosses, and ``images/p11-congestion-drc.png``, the flow's
routing congestion picture with the same markers).

Final stage
-----------

The final stage first stopped in its report: the flow deletes every
obstruction before it writes the DEF, and the database refused to delete
the 30 system-reserved obstructions that cover the notch (ODB-1111). The
final stage's hook now skips those (``flow/final/final_prepare.tcl``, main
at 47edc3e), and the final stages ran again in 16 minutes (the report 12
min 35 s with extraction of 166,290 nets, the GDS merge 36 s). The flow's
own drop analysis read 1.64% worst-case on VDD and VSS with its own
sources; sign-off's drop analysis from the bump array is below.

Sign-off run
------------

The whole sign-off run (``signoff run signoff/tile_replay_scheduler.toml
--out build/signoff/tile_replay_scheduler -j 8 --record``, main at 47edc3e,
both modes, every corner) started on the final database at 00:19 and had
reported the groups below by 01:27; the timing audits of the function and
shift modes at SS were still running at 02:00. Its log read:

==============  =======  =====================================================
group           verdict  what failed
==============  =======  =====================================================
lock            PASS
size            PASS
bench           PASS
design          PASS
coverage        PASS
mutants         PASS
structure       OPEN     29 constant outputs (``axi_araddr[0]`` to ``[4]`` and
                         24 more) and 14 unread inputs (``ahb_burst``,
                         ``ahb_prot`` and 9 more) not listed under ``[[allow]]``
crossings       OPEN     143 crossings from ``u_crossing.snapshot_*`` (clk) to
                         the register file (hclk) with no entry; the qualified
                         entry's ``u_crossing.sent_*`` matches nothing
lvs             OPEN     85 shorts, among them VDD and VSS to signal nets
electrical      OPEN     slew over 0.32 ns on 32 pins at SS (worst 0.3695 ns),
                         1 at TT and 6 at FF, in both modes; 9 scan ports meet
                         logic with no buffer
slack           OPEN     function mode: setup -35.3 ps at SS (45 of 65,771
                         endpoints, -695.6 ps in all), hold -15.6 ps at SS (6),
                         -17.5 ps at TT (54) and -30.3 ps at FF (516,
                         -4,374 ps in all); shift mode: the same hold figures,
                         and setup -4,358 ps at SS on ``rst_n`` to the reset
                         synchronizer
drc             OPEN     47 markers in five judged rules: M4.AUX.3 (10),
                         M4.S.1 (4), M4.S.2 (22), V4.S.1-2-3 (10),
                         V5.S.1-2-3 (1), in 169 of the die's 841 windows;
                         121,145 markers in 17 rules that stock blocks break
                         too are not judged
antenna, placement, grid, gatesim, equiv, power, macros, ir, rtl,
parasitics, corners      FAIL only because their pending rows had nothing
                         left to fail under them: each of these checks passed
==============  =======  =====================================================

Sign-off's static drop analysis from the bump array read 1.35% on VDD
and 1.26% on VSS. The worst setup path runs from
``u_scoreboard.compare_masks_q[32]`` to ``u_scoreboard.g_entry[36].u_entry.ready``,
as at global route; the worst hold path at FF from
``u_scoreboard.g_entry[21].u_entry.registered`` to
``u_scoreboard.u_count_error.mismatch_q[21]``, both on clk.

Own checks
----------

``make -k own-checks`` on the final database, beside the sign-off run, all
passed:

- ``scan-check``: 17 chains return their patterns (32,363 scan flops).
- ``reset-check``: 4 runs with no unknown control output in 48 clk and 48
  hclk cycles.
- ``slvt-check``: 4.34% of the standard cells are SLVT (at most 32%).
- ``utilization-check``: 55.85% over the L-shaped core, 2.85 points over
  the planned 53%.
- ``power-check`` on the final netlist with extracted parasitics: idle at
  8.00% and partial at 34.88% of the workload's standard-cell power (at
  most 15% and 40%).

Constant and unread ports, and the snapshot crossing
----------------------------------------------------

The structure and crossing misses above lay in the sign-off configuration,
not in the design. The 29 constant outputs are the fixed fields of the
single-beat AXI read (the five low address bits, burst, cache, length,
protection, size and ID bits 2 to 5), and the 14 unread inputs are
``ahb_burst``, ``ahb_prot``, ``ahb_trans[0]``, ``axi_rid[2]`` to ``[5]``,
``axi_rlast`` and ``axi_rresp[0]``, all as the interface notes give them.
The qualified crossing entry named the snapshot's held registers by their
RTL name (``sent_*_q``), and synthesis names them after the crossing's
``snapshot_*`` outputs. With ``[[allow]]`` entries for the ports and the
entry's name mended, ``signoff run --only structure,crossings --out
build/signoff/fix-check -j 4`` on the same final netlist passed every item
of both groups but their pending rows, which are now removed.

End of the sign-off run
-----------------------

The whole run ended at 02:48, 2 h 29 min after it started (routing 9,010 s,
the timing audits about 7,440 s), wrote ``runs/signoff.csv`` (27 figures)
and read::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 6 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, record; open: structure, crossings, routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

Every failed group failed only because its pending row had nothing left to
fail under it; those rows are removed. The groups reported after 02:00:

- clocks (OPEN): clock slew over 60 ps at 233 of 32,370 clock pins at TT
  (worst 180.3 ps at ``u_scoreboard.g_entry[34].u_entry.wait_q[29]``),
  and port register skew over 62.5 ps at 19 of 1,300 port registers at SS
  (worst ``u_crossing.snapshot_pass_count[17]``, 97.9 ps), one at TT and FF.
- routing (OPEN): 27 of 31 items fail on detailed route's leftovers, among
  them 972 end-of-line keep-outs on M2, 192 end-of-line spacings on M2 and
  75 cut spacings on V3.
- sdc, constrained and exceptions passed every item; constrained notes that
  ``rst_n`` is timed by ``set_max_delay`` alone, with no port budget.
- goals (OPEN): the three bench throughput figures, as before.
