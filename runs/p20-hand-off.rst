Run p20: hand-off views, power and IR drop
==========================================

Run p20 rebuilt the design from an empty build folder with the flow inputs
of 03e2068, the same as run p19's. Its final database was copied into a
worktree's build folder, and the hand-off views, the power check and
sign-off's power and ir groups ran there. This record gives what they read.
Its flow figures are recorded with the run itself.

Views
-----

``make -j2 views VIEWS_THREADS=1 VIEWS_JOBS=2`` (log
``build/logs/views-final.log``, not committed) wrote these files into
``build/views/`` in 47 minutes.

=====================================  ==============
file                                   bytes
=====================================  ==============
``tile_replay_scheduler.gds``          236,132,716
``tile_replay_scheduler.lef``          317,056
``tile_replay_scheduler_ss.lib``       1,101,410
``tile_replay_scheduler_tt.lib``       1,099,416
``tile_replay_scheduler_ff.lib``       1,098,650
``tile_replay_scheduler.v``            22,776,795
``tile_replay_scheduler_supply.v``     27,937,857
``tile_replay_scheduler.spef``         295,428,628
``tile_replay_scheduler_func.sdc``     7,733
``tile_replay_scheduler_shift.sdc``    6,851
=====================================  ==============

The GDS read-back was added after that run; ``make views-gds`` then read the
stream in KLayout with its one top cell on the abstract's 286.2 um square.

The abstract check passed with 1,333 signal pins on the five edges of the
L, and the netlist equals the flow's ``6_final.v``. The hand-off
constraints, read in OpenSTA with the hand-off netlist and parasitics, gave
every port and design slack within 2 ps of the project's constraints read as
sign-off reads them::

    mode   corner check  paths     project ps  hand-off ps
    func   SS     setup  inputs         12.41        12.98
    func   SS     hold   design         19.00        19.00
    func   FF     setup  inputs        261.12       263.06
    func   FF     hold   inputs         12.31        11.92
    func   FF     hold   design          7.58         7.58
    shift  SS     setup  inputs        582.18       582.18
    shift  FF     hold   design          8.01         8.01
    HAND-OFF SDC CHECK PASSED: every port and design slack within 5.0 ps of the project's constraints

The project's figures equal sign-off's of run p19 (setup +12.41 ps at SS,
hold +7.58 ps at FF). The timing model check read::

    clock-to-output middle table entry, median over the arcs: SS 721.0, TT 534.0, FF 426.3
    setup arcs: SS 604, TT 604, FF 604
    LIBERTY CHECK PASSED: 1333 ports in each of 3 models, corners in order

On its first run the check failed on these models, because it required
every setup arc to be shorter at FF than at SS, and a setup arc counts the
clock insertion against the data path: 580 of them were more negative at SS.
It now requires that only of clock-to-output arcs, and that setup and hold
arcs differ between the corners.

Power
-----

``make power-check`` (log ``build/logs/power-check-p20.log``, not
committed), at the typical corner on the final netlist with extracted
parasitics::

    run                  window ns  cycles  total mW  clock mW    seq mW   comb mW  leak mW  SRAMs mW  cells mW
    workload      1553.8-   3027.5    1179    80.310    25.267    22.207     9.587    0.225    23.254    57.056
    idle           101.7-   2600.6    1999     7.507     4.725     1.088     0.147    0.260     1.547     5.961
    partial       1626.2-   3765.0    1711    31.134    11.040     7.270     2.653    0.247    10.179    20.956

    run          total   clock     seq    comb    leak   SRAMs   cells  limit
    idle          9.3%   18.7%    4.9%    1.5%  115.3%    6.7%   10.4%    15%
    partial      38.8%   43.7%   32.7%   27.7%  109.8%   43.8%   36.7%    40%

    run         cycles  pins annotated  flop toggles  flops clocked  gates open  gates shut  SRAMs enabled
    workload      1179          100.0%        0.0396          63.5%       16.6%    26 of 226          64.5%
    idle          1999          100.0%        0.0001           3.0%        0.0%   225 of 226           0.0%
    partial       1711          100.0%        0.0093          21.0%        8.7%    64 of 226          13.4%

    POWER CHECK PASSED: idle at 10.4% (at most 15%), partial at 36.7% (at most 40%)

The ratios equal run p19's (10.45% and 36.73%). The standard cells' leakage
is higher in the idle and partial windows than in the workload's, since it
depends on the cells' states. The activity of each run is in
``build/power/6_final/RUN.saif``, cut to its window in ``RUN.window.saif``;
``make power-check`` writes both again, and the check prints the simulation
command of each run.

IR drop
-------

Sign-off's power and ir groups ran twice on the final database
(``signoff run signoff/tile_replay_scheduler.toml --only power,ir --out
build/signoff/views-ir -j 2``, 30 and 36 minutes, logs not committed), and
``flow/views/ir_report.py`` read each run. The first run counted each SRAM
at its Liberty power with its clock as the workload gates it::

    instance                                      enabled  counted mW  Liberty mW  required mW  state
    g_core[0].u_prefetch.u_sram.u_macro                 -       2.289       2.281          1.5  meets
    u_reorderer.u_bank0.u_macro                         -       1.919       2.281          1.5  meets
    u_reorderer.u_bank1.u_macro                         -       1.904       2.281          1.5  meets
    u_scoreboard.u_desc_high.u_macro                    -       0.244       2.281          1.5  below
    u_scoreboard.u_desc_low.u_macro                     -       0.244       2.281          1.5  below

The eight prefetch SRAMs read 2.289 to 2.320 mW. The Liberty view gives
2.281 mW with the clock running at 1.25 ns and 0.129 mW with it stopped,
above the requirements' 1.5 and 0.1 mW, as the specification said. But the
descriptor SRAMs are clocked only around an access (their chip enable is
asserted in 2.0% of the power check's workload window), so the analysis
counted them at 0.244 mW, below the 1.5 mW of an enabled SRAM. The sign-off
configuration now adds the shortfall, 1.257 mW, to every SRAM (``[power]
macro_mw``), and the second run read::

    Workload power 90.40 mW at the typical corner, SRAMs 37.76 mW, with 1.257 mW added to each SRAM by [power] macro_mw
    rail    drop mV  drop %  at 1.25x %  limit %  place
    VDD       10.97   1.567       1.959      3.0  (52.81, 130.41) um, M1 at clkbuf_3_0_0_g_core\[4\].u_prefetch.slice_clk
    VSS       10.12   1.446       1.807      3.0  (14.09, 24.84) um, M1 at clkbuf_4_1_0_g_core\[0\].u_prefetch.slice_clk
    u_scoreboard.u_desc_low.u_macro      2.0%   2.281   0.244   1.257   1.501   1.5  meets

==================  ================  ================
figure              SRAMs as gated    at least 1.5 mW
==================  ================  ================
workload power      75.32 mW          90.40 mW
SRAMs               22.68 mW          37.76 mW
drop on VDD         1.435%            1.567%
drop on VSS         1.193%            1.446%
==================  ================  ================

Both runs pass against 2.4%. The worst places did not move: the M1 pins of
two prefetch slice clock buffers in the lower leg's left part, among the
prefetch SRAM pairs. The map of the second run is ``runs/images/p20-ir-drop.png``
(VDD left, VSS right, each from dark blue for no drop to red for its worst
drop, feed points white, SRAMs dark grey where they have no cell pins).

.. image:: images/p20-ir-drop.png

What was not run: a whole sign-off run on this database, the project's other
own checks, and the clock insertion table of the integration notes, which
waits for the project's clock insertion check.
