Run p16: the clock tree balanced by the flow's own step
=======================================================

Main at 4ddf6c2, ``make finish`` on run p14's build folder: the front
group (synthesis to placement) was unchanged, so the flow kept run p14's
placed database and made the clock tree and every later stage again (log
``build/p16-finish.log``, not committed). Then the whole sign-off run and
the project's own checks on its final database.

What changed from run p14
-------------------------

Run p14's setup and hold misses and its port skew came from clock
arrivals that differed between branches of the tree. Read on its routed
database (extracted, slow corner, probe not kept), the registers' mean
arrival per gated branch ranged from 500 ps (a prefetch slice of 2,013
registers) to 703 ps (a crossing branch of 32). The tree builder had put
up to fourteen delay buffers in front of short branches, as chains that
ran across the die, from its own estimate of each branch's latency.

- The tree is built with ``-no_insertion_delay``, without the builder's
  delay buffers (``flow/back.mk``).
- A step of the flow's own, ``flow/back/clock_balance.tcl``, run in the
  tree stage's hook before the SRAM clock pins join the tree, splits the
  leaf nets whose clock pins read over 50 ps of slew (registers within
  12 um of each other behind a new buffer), then balances: the registers
  on each net of the tree form a group, the latest group's mean arrival
  is the target, and walking down from the root each tree cell gets a
  chain of BUFx4 in front of its clock input as long as the earliest group
  below it allows. Registers that share a net with a later branch go behind
  a chain of their own. Four passes, each measured again on placement
  parasitics at the slow corner, with clock wires estimated on M5.
- The global route repair takes slew to 20% under its limit (was 10%).

Probes on run p14's placed database (the tree stage alone, placement
parasitics, slow corner; scripts not kept) chose these settings:

=====================================  ====================  ============  ==============
tree                                   registers' arrival,   chain         worst clock
                                       1st to 99th           buffers       pin slew
                                       percentile (ps)
=====================================  ====================  ============  ==============
the builder's balancing (run p14)      571 to 775            none          170.4 ps
builder's, delay chains shortened,     700 to 726            1,104         not read
own balancing
no builder's balancing, split, own     620 to 646            2,017         49.9 ps
balancing at 15 ps tolerance
the same at 12 ps tolerance            621 to 649            2,338         not read
=====================================  ====================  ============  ==============

On run p14's gated branches the mean arrival on the routed database and
the one on the tree stage's database with clock wires estimated on M5
differed by 11 ps (standard deviation), and by up to 40 ps on the
scoreboard entries and the crossing.

Flow
----

The flow's own table (seconds): clock tree 983, global route 1,336, route
step 2,074, fill step with the routed report 187, final stages 532; the
earlier stages were run p14's. Peak 26.6 GB in detailed route.

=========================  ====================================================
step                       figures
=========================  ====================================================
clock tree                 the builder's tree; far buffers moved to their
                           loads (157, the farthest 126.0 um; 43 still over
                           25 um after legalization); split: 11 clk nets (29
                           buffers, worst clock pin slew before 123.6 ps) and
                           1 hclk net (3 buffers); balance of clk: group
                           means 313.4 to 693.5 ps before, 662.1 to 699.1
                           after, 2,098 chain buffers, worst clock pin slew
                           49.3 ps; hclk: 297.9 to 319.6 ps, 31 chain
                           buffers. 19 scan ports buffered; the port margin
                           at 971 register clock pins; setup: 72 endpoints,
                           15 buffers, 8 resized; hold: 4,526 endpoints,
                           9,920 buffers (run p14: 8,803); after it setup
                           +2.2 ps, hold +0.8 ps (``4_cts_repair.rpt``)
global route               no overflow after 8 extra iterations, 25.88% of M2
                           to M7 used
global route repair        slew: 108 nets, 222 buffers, 27 resized; setup:
                           248 endpoints from -144.6 ps to +15.6 ps, 78
                           buffers, 247 resized; hold: the port margin at 23
                           clock pins, 146 endpoints, 159 buffers. After the
                           incremental route: setup +1.4 ps, hold -0.1 ps
                           (``5_grt_repair.rpt``)
detailed route             49,602 violations after iteration 0, then 5,154,
                           3,184, 47, 11, 11 and 1 after iteration 6; the
                           last one stayed to the end (iteration 64): M2 spacing
                           between a scoreboard entry's clock net
                           (``clknet_0_u_scoreboard.g_entry[25]...``) and
                           obstructions at (143.09, 167.00) um, outside the
                           standard-cell rows
routed, flow's extraction  setup -22.8 ps (TNS -72.3, 8 endpoints) at the
                           scoreboard entries' ``ready`` registers; hold
                           -4.6 ps (TNS -54.4) at SRAM write data inputs
                           (``5_3_routed.rpt``)
=========================  ====================================================

The routed layout (the flow's final picture):

.. image:: images/p16-routed.png

and its clock nets:

.. image:: images/p16-clocks.png

Worst paths on the routed layout
--------------------------------

From ``5_3_routed.rpt`` (OpenRCX with the platform's rules).

Setup, slow corner: ``u_scoreboard.compare_masks_q[9]`` to
``u_scoreboard.g_entry[38].u_entry.ready``, -22.8 ps::

     710.8  clock network delay at the launching register (late derate)
    1129.2  data path, 19 cells
     600.8  clock network delay at the capturing register (early derate)
      27.4  clock reconvergence pessimism
      37.5  clock uncertainty, 23.5 library setup time
     -22.8  slack

The launching register sits behind the scoreboard's registration gate and
the capturing one on the free tree behind thirteen chain buffers; the two
paths part at ``clkbuf_2_0_1_clk``. Without derates the capture clock
arrives about 45 ps before the launch clock, and the 5% derates on the
clock paths cost about 65 ps more, of which the reconvergence pessimism
removal gives back 27.4 ps. The 1,129 ps of logic is the
entry's ready logic over the whole compare mask; run p14 missed the same
endpoints by 37.7 ps.

Hold, fast corner: the worst are SRAM write data inputs of the prefetch
slices (``wd_in``), -4.6 ps, launched by the wrappers' write data
registers.

Sign-off
--------

``signoff run signoff/tile_replay_scheduler.toml --out
build/signoff/tile_replay_scheduler -j 12 --record`` on this final
database (log ``build/p16-signoff.log``), 5,185 s. The verdict::

    SIGNOFF FAIL tile_replay_scheduler (not signed off): 23 passed;
    failed: routing, electrical; open: slack, clocks, goals

=============  ===============================================================
group          what it read
=============  ===============================================================
slack          33 of 36: setup -22.8 ps at SS in the function mode (8
               endpoints, -72.3 ps in all; the shift mode's setup passes);
               hold -4.6 ps at FF in both modes (35 endpoints, -54.5 ps in
               all), SRAM write data inputs. Hold at SS and TT passes (run
               p14: -5.8 and -3.5 ps). The flow's own extraction read the
               same worst slacks.
clocks         14 of 16: port register skew passes at every corner in both
               modes (worst 52.6 ps at SS against 62.5, 0 of 1,300 port
               registers over; run p14: 308 over at SS). Clock slew over
               60 ps at 2 clock pins at TT, 86.7 ps at
               ``u_reorderer.u_bank0.write_q``: that leaf also clocks both
               reorder bank SRAMs, whose clock pins lie 59.4 and 26.0 um
               from its buffer (run p14: 23 pins, 159.7 ps)
electrical     13 of 14: every slew, capacitance and port buffer item
               passes (worst slew 313.1 ps at SS against 320); the one
               failure is that nothing failed under the pending row any
               more, which is now removed
routing        5 of 6: the detailed route's one M2 spacing violation, at
               (143.09, 167.01) um, is read as a fail; no open, short or
               wire outside the die
drc, lvs       pass (3 of 3, 7 of 7), on the final database as written
ir             pass: 1.47% on VDD and 1.19% on VSS (at most 2.4%)
goals          1 of 4, the workload figures, unchanged
=============  ===============================================================

Every other group passed: size, structure, design, bench, grid, coverage,
placement, mutants, crossings, equiv, gatesim, macros, rtl, parasitics,
corners, power, constrained, exceptions and sdc. ``runs/signoff.csv`` holds
the recorded figures (cell area 25,396.2 um2, power 75.4 mW).

The clock arrivals that the sign-off timer read at SS (``sta.tsv``,
function mode, 32,084 clk sinks): mean 620.8 ps, 1st to 99th percentile
596.3 to 661.3 ps, standard deviation 12.4 ps, 27 sinks more than 62.5 ps
from the mean, all scoreboard entries' ``wait_q`` registers (run p14:
mean 544.0 ps, 5,304 sinks outside).

Own checks
----------

``make -k own-checks`` on this final database (log ``build/p16-own.log``),
all passing: scan shift (17 chains return their patterns), reset (4
four-state runs with no unknown control output), SLVT 4.30% of standard
cells (at most 32%), utilization 56.54% over the L-shaped core, power
idle 10.6% and partial 36.8% of full load (at most 15% and 40%; run p14:
8.0% and 34.9%, the chain buffers in front of the clock gates toggle in
every run).

What is left
------------

- Setup at the entries' ``ready`` registers: the balanced tree still has
  the capture clock about 45 ps before the launch, and the parted paths are
  long. Not tried: a later target for the registers that end such paths.
- Hold at the SRAM write data inputs: the global route repair left hold
  at -0.1 ps (worst over all endpoints), and the route took these inputs
  to -4.6 ps. Not tried: a hold margin at the SRAM data inputs like the
  port margin.
- Clock slew at the reorder banks' leaf: the SRAM clock pins join the
  nearest wrapper leaf after balancing; a leaf far from both macros drives
  them. Not tried: a buffer of its own beside each SRAM clock pin.
- The one routing violation is beside obstructions at the edge of the
  rows; no repair follows the route.

The SRAM clock buffer and the SRAM hold margin went into the flow at
16046ed, for run p17.
