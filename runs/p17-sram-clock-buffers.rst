Run p17: a clock buffer of its own for each SRAM
================================================

Main at 16046ed, ``make finish`` on run p16's build folder: the back group
changed, so the flow made the clock tree and every later stage again on
run p14's placement (log ``build/p17-finish.log``, not committed).

What changed from run p16
-------------------------

- Each SRAM clock pin hangs behind a BUFx12 beside it, fed from the net
  that drives its wrapper's nearest leaf, and the balancing treats it as
  a group of its own (``flow/back/cts_repair.tcl``,
  ``flow/back/clock_balance.tcl``). A first start fed the buffer from the
  leaf itself: the wire to a far macro made it the latest group and raised
  the balancing target from 693.5 to 712.0 ps; that start was stopped in
  the tree stage.
- The hold repairs give the 12 SRAM clock pins 10 ps more hold
  uncertainty (``flow/back/port_hold.tcl``).

Flow
----

Stage times (seconds): clock tree 941, global route 1,111, route step
1,957, fill step 212; final stages about 10 minutes more.

=========================  ====================================================
step                       figures
=========================  ====================================================
clock tree                 balance of clk: target 693.5 ps, group means 664.2
                           to 699.1 ps, 2,143 chain buffers, worst clock pin
                           slew 49.3 ps; hclk 31 chain buffers. Hold: 4,509
                           endpoints, 9,905 buffers; after the repair setup
                           +2.2 ps, hold +4.8 ps (run p16: +0.8 ps)
global route               no overflow after the extra iterations, 25.87% of
                           M2 to M7 used
global route repair        slew: 114 nets, 226 buffers; setup to +15.8 ps with
                           57 buffers and 128 resized; hold: 119 endpoints,
                           112 buffers. After the incremental route: setup
                           +12.3 ps, hold 0.0 ps (run p16: +1.4 and -0.1)
detailed route             49,679 violations after iteration 0, then 5,442,
                           3,308, 102, 2, 2 and 0 after iteration 6
routed, flow's extraction  setup -9.8 ps (TNS -15.8, 2 endpoints:
                           ``u_scoreboard.g_entry[4].u_entry.ready`` and
                           ``g_entry[32].u_entry.allocated``); hold -16.3 ps
                           (TNS -71.5) at the scan input of
                           ``u_scoreboard.g_entry[37].u_entry.wait_q[25]``,
                           then the descriptor store's write data registers
                           and ``u_crossing.pass_count_q[4]`` (-7.2 to -5.9
                           ps); no SRAM input among the ten worst
                           (``5_3_routed.rpt``)
=========================  ====================================================

The routed layout (the flow's final picture):

.. image:: images/p17-routed.png

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --out build/signoff/p17
-j 12`` (no ``--record``; log ``build/p17-signoff.log``), 4,860 s, with run
p16's pending rows. The verdict::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 25 passed;
    failed: routing; open: slack, clocks, goals

=============  ===============================================================
group          what it read
=============  ===============================================================
routing        6 of 7: every rule passes; the one failure is that nothing
               failed under the pending row ``routing`` any more, which is
               now removed
electrical     13 of 13, pass
slack          31 of 36: setup -9.8 ps at SS in the function mode (2
               endpoints, -15.8 ps in all); hold -16.3 ps at FF in both
               modes (19 endpoints, -71.6 ps in all, scan inputs of
               scoreboard entry ``wait_q`` registers) and -0.75 ps at TT in
               both modes (1 endpoint, ``u_scoreboard.u_desc_high.write_data_q[20]``)
clocks         14 of 16: port register skew passes at every corner (worst
               34.2 ps at SS, 0 of 1,300 over); clock slew 75.0 ps at 1 pin
               at TT, ``u_scoreboard.g_entry[33].u_entry.wait_q[7]`` (run
               p16: 2 pins, 86.7 ps)
goals          1 of 4, unchanged
=============  ===============================================================

Every other group passed, drc and lvs among them. With the stale routing
row removed, the open groups are slack, clocks and goals.

Recorded sign-off run
---------------------

On the same database, with the routing row removed (main at f55f977):
``signoff run signoff/tile_replay_scheduler.toml --record --out
build/signoff/tile_replay_scheduler -j 8`` (log ``build/p17-record.log``),
3,958 s. The verdict::

    SIGNOFF OPEN tile_replay_scheduler (not signed off): 25 passed; open:
    slack, clocks, goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every group passed but the three open ones, routing (6 of 6), drc, lvs
and electrical among them; slack, clocks and goals read the same figures
as above. ``runs/signoff.csv`` holds this run's figures: setup
-0.009771 ns, hold -0.016346 ns, 75.50 mW, 1,155,660 um of wire.

The project's own checks on this database (``make -k own-checks``, log
``build/p17-own.log``) all pass: scan shift through 17 chains, 4 reset
runs with no unknown control output, SLVT share 4.25%, utilization
56.54% over the L, idle power 10.53% and partial 36.79% of the workload
run.
