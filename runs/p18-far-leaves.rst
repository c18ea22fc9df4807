Run p18: far registers moved to a nearer leaf, and a threshold voltage ECO
=========================================================================

``make finish`` from an empty build folder at main 1b24172 (log
``build/p18-finish.log``, not committed), then the final stages again at
953d207, with the threshold voltage ECO in the final stage's hook (log
``build/p18-final.log``). The placement is run p14's again: the flow
repeats exactly at its fixed thread counts, and the tree stage gave the
same figures as the start of this run that an earlier machine cut off in
detailed route.

What changed from run p17
-------------------------

- The tree stage moves a register that sits more than 30 um from its
  leaf buffer to the nearest leaf below the same clock gate, or the same
  port, when that leaf is at least a third closer
  (``clock_balance::reattach_far`` in ``flow/back/clock_balance.tcl``,
  called from ``flow/back/cts_repair.tcl``; SRAM clock pins are left as
  they are). In run p17 the hold miss of -16.3 ps at FF, at the scan input
  of ``u_scoreboard.g_entry[37].u_entry.wait_q[25]``, and the clock slew
  of 75.0 ps at TT came from such a register, 125.8 um from its leaf.
- The global route repair aims at 25 ps of setup (was 15) and 8 ps of
  hold (was 0), since routing cost run p17 22 ps of setup and 16 ps of
  hold from its global route figures (``flow/route/grt_repair.tcl``).
- The final stage swaps cells between their LVT, RVT and SLVT flavors to
  mend the routed layout's last setup, hold and slew misses
  (``flow/final/vt_swap.tcl``). The three flavors of a cell differ only in
  the threshold layer of their obstruction in the kit's LEFs, so no pin
  moves and the layout stays routed once.

Flow
----

Stage times from the flow's logs (elapsed): synthesis 8 min, floorplan 3,
placement 27, clock tree 28, global route with its repair 42, detailed
route 68, fill step with the routed report 5, final stages 16. The clock
tree and global route stages ran beside probes of the ECO script on four
threads, so they took longer than in run p17.

=========================  ====================================================
step                       figures
=========================  ====================================================
clock tree                 reattach: 82 of 93 clk registers over 30 um moved
                           (the farthest was 126.0 um away), 1 of 7 hclk.
                           Leaf split: no clk net over the slew bar (worst
                           39.6 ps); hclk 1 net, 4 buffers. Balance of clk:
                           target 693.5 ps, group means 662.1 to 699.1 ps,
                           1,991 chain buffers (2,015 with hclk), worst clock
                           pin slew 39.2 ps. Hold repair 9,657 buffers; after
                           it setup +2.3 ps, hold +4.8 ps
global route               no overflow, 25.79% of M2 to M7 used
global route repair        slew: 229 buffers on 116 nets; setup: 326
                           endpoints, 75 buffers, 161 cells resized (146 by
                           threshold voltage); hold: 401 endpoints, 402
                           buffers. After it: setup +21.8 ps, hold +7.4 ps
                           (``5_grt_repair.rpt``; run p17: +12.3 and 0.0)
detailed route             49,666 violations after iteration 0, then 5,365,
                           3,117, 75, 7, 7, 3 and 0; peak 26.2 GB on 14
                           threads
routed, flow's extraction  setup +16.1 ps (worst
                           ``g_core[2].u_prefetch.buffer_write_q[0]``); hold
                           -0.56 ps at FF at the scan input of
                           ``u_scoreboard.g_entry[27].u_entry.ready``, the
                           next worst +0.38 ps; slew 324.9 ps against the
                           Liberty limit of 320 ps at the enable of
                           ``u_scoreboard.g_entry[23]``'s registration clock
                           gate (``5_3_routed.rpt``)
threshold voltage ECO      36 swaps (``vt_swap.rpt``): 34 launch flops of
                           hold paths under 3 ps from LVT to RVT (most of
                           them reorder port ``pin_data_q`` registers), two
                           SLVT cells on hold paths to LVT, one buffer to
                           RVT, and the driver of the slow enable from LVT
                           to SLVT (324.9 to 293.3 ps). After it, at the
                           flow's slow and fast corners: setup +16.06 ps,
                           hold +3.07 ps, no pin over its slew limit
=========================  ====================================================

Excerpts of ``5_3_routed.rpt`` (the routed report, before the ECO)::

    worst slack max 16.0623
    worst slack min -0.5649
    u_scoreboard.g_entry[23].u_entry.u_registration_gate.u_icg/ENA  320.0000  324.8975   -4.8975 (VIOLATED)
    u_scoreboard.g_entry[27].u_entry.ready$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  396.97  396.41   -0.56 (VIOLATED)
    u_reorderer.g_port[2].u_port.skid_data_q[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  392.64  393.02    0.38 (MET)

The hold path at FF: ``g_entry[1].ready`` launches at 336.4 ps, through
its QN (38.1 ps) and one RVT hold buffer (21.3 ps) to the scan input of
``g_entry[27].ready``, whose clock arrives at 399.0 ps; the ECO moved the
launch flop to RVT (-0.56 to +9.13 ps, its setup 42.29 to 30.88 ps).

Excerpts of ``vt_swap.rpt``::

    before: setup 16.06 ps, hold -0.56 ps
    hold round 1: 34 paths under 3.0 ps, 34 swaps; worst now 2.97 ps
    hold round 2: 1 paths under 3.0 ps, 1 swaps; worst now 3.07 ps
    slew place24855  BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL  slew at u_scoreboard.g_entry[23].u_entry.u_registration_gate.u_icg/ENA  324.90 -> 293.31
    slew: 0 pins over their limit after the swaps:
    after 36 swaps: setup 16.06 ps, hold 3.07 ps

Two faults of the first ECO script were found on this run and mended
before the final stages ran again: the database keeps bus brackets
escaped (``g_entry\[1\]``), so a lookup by the timer's name skipped every
cell under a generate block and the first pass left the hold miss at
-0.56 ps; and the timer's own worst slack figure read -874 ps after many
swaps and undos on a probe of the tree stage's database, where its worst
path read +20 ps, so the script reads the worst slack off the paths. The
script also stops with an error if an undone swap does not give the
endpoint its slack back to 0.01 ps, so that the routed parasitics are
seen to survive a swap; it did not stop in this run.

The routed layout (the flow's final picture):

.. image:: images/p18-routed.png

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --record --out
build/signoff/tile_replay_scheduler -j 12`` from a worktree at main
303dfa9 on this database (log ``build/p18-signoff.log``, not committed),
7,245 s, both modes, every corner, with the pending rows of run p17. The
verdict::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 25 passed;
    failed: slack, clocks; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

slack and clocks failed only because nothing failed under their pending
rows any more (``nothing fails under the pending row
tile_replay_scheduler:slack: remove the row``, and the same for clocks):
every other item of both groups passed. Both rows are now removed, and
``runs/signoff.csv`` holds this run's figures. Read from its
``report.json``:

=============  ===============================================================
group          what it read
=============  ===============================================================
slack          36 of 37. Function mode: setup +11.98 ps at SS
               (``core_cmd_ready[2]`` to
               ``g_core[2].u_prefetch.buffer_write_q[0]``), +177.2 ps at
               TT, +261.1 ps at FF; hold +9.96 ps at SS and +8.42 ps at TT
               (``u_crossing.u_sync_command_request.data_out`` to the scan
               input of ``u_reader.segment_spacing_q[7]``), +3.07 ps at FF
               (``u_reader.bin_segment_base[13]`` to
               ``g_core[0].u_prefetch.bin_base_q[13]``); output hold +36.0
               ps at FF. Shift mode: setup +582.2 ps at SS, hold as in the
               function mode. Run p17: setup -9.8 ps, hold -16.3 ps at FF
               and -0.75 ps at TT
clocks         16 of 17. Clock pin slew at TT 44.89 ps, 0 of 32,370 pins
               over 60 (run p17: 75.0 ps at 1 pin); port register skew on
               clk 29.5 ps at SS, 24.9 at TT, 22.1 at FF against 62.5 (0 of
               1,300 over), on hclk 11.2 ps against 125 (0 of 279); mean
               clk arrival at the port registers 609.5 ps at SS
electrical     13 of 13: worst slew 311.1 ps at SS against 320, worst load
               13.7 fF against 23.0
power          4 of 4: 75.32 mW on the workload run at TT (clock network
               24.49 mW, SRAMs 22.68 mW, leakage 1.77 mW), 100% of pins
               annotated
ir             2 of 2: static drop 1.43% on VDD and 1.19% on VSS against
               2.4%, from the bump array
routing        6 of 6: 0 violations, 0 opens of 170,762 signal nets, 0
               shorts; 1,151,720 um of wire
drc            3 of 3: the deck's 258 rules on 169 of the die's 841
               windows, 0 violations in the judged rules (120,942 markers
               lie in 17 rules that stock blocks break too, which sign-off
               does not judge); the SRAMs are black boxes with their LEF
               pins
lvs            7 of 7: the kit has no LVS deck, so the GDS's metal and
               vias were traced to the cells' pins and no device was
               extracted
goals          1 of 4, unchanged: 0.9992 jobs, 0.9771 completions and 252.53
               fetched bits a cycle against 1, 1 and 256
=============  ===============================================================

Every other group passed: lock, size, structure, design, bench,
placement, coverage, mutants, gatesim, equiv, grid, macros, rtl, corners,
crossings, exceptions, constrained and sdc. The hold figure at FF is the
one that the ECO read with the flow's extraction (+3.07 ps at the same
endpoint), and the setup figure at SS is 4.1 ps under the flow's (+16.06
ps).

The project's own checks on this database (``make -k own-checks``, log
``build/p18-own.log``, not committed) all pass: scan shift through 17
chains (16 of 2,005 flops on clk, 1 of 283 on hclk, 0 of 64 bits wrong),
4 reset runs with no unknown control output, SLVT share 4.27% (at most
32%), utilization 56.52% over the L, idle power 10.45% and partial power
36.73% of the workload's (at most 15% and 40%).
