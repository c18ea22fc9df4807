Run p24: the threshold voltage ECO at TT, and run p20's route measured
======================================================================

Run p20 rebuilt main at 03e2068 from an empty build folder and repeated run
p18 exactly: its routed report read setup +16.0623 ps and hold -0.5649 ps,
and slew 324.9 ps at ``u_scoreboard.g_entry[23].u_entry.u_registration_gate.u_icg/ENA``.
Run p24 copied run p20's build folder through the routed report and ran the
final stages again (``make finish`` at two to four threads, from a copy
of 03e2068 with the final stage's changes, logs not committed), three
times.

Cause and fix
-------------

The ECO (``flow/final/vt_swap.tcl``) read the flow's slow and fast corners
only, so TT, where run p17's sign-off once read a hold miss, was never
seen. The final stage now loads the typical corner too (``CORNERS`` and
``TYPICAL_LIB_FILES`` on the Makefile's finish target), and the ECO reads
the routed SPEF at every corner and reports hold by corner. Before the ECO,
TT read 5.97 ps, under the 8 ps aim::

    before: setup 16.06 ps, hold -0.56 ps
    before: hold by corner slow 9.96 ps, fast -0.56 ps, typical 5.97 ps

With TT read, the first pass made the same 251 swaps as run p19, and four
FF endpoints stayed between 7.58 and 7.83 ps: their data paths held no
cell that a slower flavor could improve without breaking another target.
Their capture flops could: a scratch session on that database swapped each
capture flop from LVT to RVT and read 9.9 to 10.7 ps of hold, with setup
from the swapped flops still over 300 ps. The ECO now adds a hold path's
capture flop after its launch flop (af71caf)::

    hold round 3: 57 paths under 8.0 ps, 57 swaps; worst now 8.01 ps
    after 255 swaps: setup 15.13 ps, hold 8.01 ps
    after: hold by corner slow 18.60 ps, fast 8.01 ps, typical 11.29 ps

=================================  ==============  ===============  ===============
flow's extraction, after the ECO   run p19         run p24, first   run p24, second
=================================  ==============  ===============  ===============
corners read by the ECO            slow, fast      slow, fast, TT   slow, fast, TT
swaps                              251             251              255
setup                              +15.13 ps       +15.13 ps        +15.13 ps
hold at SS / TT / FF               not read /      +18.60 / +11.29  +18.60 / +11.29
                                   not read /      / +7.58 ps       / +8.01 ps
                                   +7.58 ps
pins over their slew limit         0               0                0
=================================  ==============  ===============  ===============

Clock insertion of run p20
--------------------------

``make clock-insertion`` on the first pass's final database, with its
extracted SPEF (the tree is run p20's and the swaps touch no clock cell),
and on run p20's earlier databases with the flow's estimates:

===================  =======  ===========================  ============  ===========
database             corner   clk registers min / mean /   1st to 99th   port
                              max (ps)                     percentile    registers
                                                                         around the
                                                                         mean (ps)
===================  =======  ===========================  ============  ===========
tree (4_cts)         SS       621.1 / 638.1 / 658.6        625.3 to      -13.6 /
                                                           650.6         +18.3
tree (4_cts)         FF       364.9 / 379.5 / 396.0        368.3 to      -10.5 /
                                                           392.7         +14.9
global route         SS       631.8 / 654.7 / 708.7        637.4 to      -15.3 /
                                                           676.5         +27.8
global route         FF       373.0 / 389.8 / 430.1        377.5 to      -10.7 /
                                                           407.1         +22.0
routed (6_final)     SS       582.1 / 609.5 / 676.5        586.4 to      -23.3 /
                                                           638.4         +29.5
routed (6_final)     FF       343.0 / 364.8 / 412.9        349.1 to      -18.6 /
                                                           385.1         +22.1
===================  =======  ===========================  ============  ===========

The SRAM clock pins arrive with the registers (mean 612.9 ps at SS routed,
368.2 ps at FF). hclk's registers arrive at 330.2 ps at SS and 196.6 ps at
FF, routed. Up to 20 tree cells stand in front of a register, 16.3 on
average. The port registers' spread at SS, +29.5 ps, is the figure that
sign-off read on run p18's identical route. The check fails on the mean
insertion, 609.5 ps against the specification's 400 ps, which stands in
``signoff/pending``.

Slew
----

The worst data slews of run p20's route at SS, from the routed SPEF, and
what drives them::

    u_scoreboard.g_entry[23].u_entry.u_registration_gate.u_icg/ENA  324.9   BUFx2 on a long wire (the ECO swaps it to SLVT: 293.3)
    _186877_/B (and 12 more loads of the same net)                   311.1   BUFx10 driving 99 loads: the read select
                                                                             g_core[7].u_prefetch.beat_read_q[1]
    _183566_/A                                                       306.0   BUFx3 driving 3 far loads (pass queue parse range)
    place22375/A                                                     303.0   BUFx2 driving 9 loads (a reader job tag)
    u_scoreboard.g_entry[4].u_entry.u_entry_gate.u_icg/ENA           300.4   NAND2x1 on a long wire

The global route repair had left these nets at 254 to 264 ps by its
estimate, just under its 20% margin (256 ps), and routing added 17 to 18%
(264.0 to 311.1 ps on the read select). The repair now takes slew to 30%
under the limit (47d15a2), which the next rebuild's route has to confirm.

A third pass of the final stages ran with the ECO taking every pin over
90% of its slew limit (eeadc89). It swapped five drivers to a faster
flavor with no loss of setup or hold through them::

    slew place24855  BUFx2 L -> SL      u_scoreboard.g_entry[23]...u_registration_gate.u_icg/ENA  324.90 -> 293.31
    slew place24268  BUFx10 L -> SL     _186877_/B                                                316.49 -> 313.54
    slew place23454  BUFx3 L -> SL      _183566_/A                                                305.97 -> 290.75
    slew place22376  BUFx2 L -> SL      place22375/A                                              303.01 -> 277.88
    slew place24856  BUFx2 L -> SL      u_scoreboard.g_entry[22]...u_registration_gate.u_icg/ENA  301.63 -> 272.58
    slew _281379_    NAND2x1 R -> SL    u_scoreboard.g_entry[4].u_entry.u_entry_gate.u_icg/ENA    300.44 -> 214.14
    slew: 29 pins over 90% of their limit after the swaps
    after 261 swaps: setup 15.13 ps, hold 8.01 ps

The read select's slew is set by its wire and 99 loads, so a faster buffer
barely moves it (the 29 pins left over 288 ps are mostly its loads, at up to
313.5 ps); the global route repair's buffering has to mend that net.

The final database (the flow's picture, run p20's route):

.. image:: images/p24-routed.png

Not checked: sign-off's electrical group and every other group on this
database; the repair's new margin through detailed routing.
