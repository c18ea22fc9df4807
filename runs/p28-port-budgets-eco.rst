Run p28: run p27's route, final stages again with routed port budgets
=====================================================================

Run p27's sign-off missed hold at SS by 1.05 ps on one path, from the scan
input ``scan_in[3]`` through one buffer to
``g_core[1].u_prefetch.buffer_data_q[0][59]/SI`` (``slack hold/func/SS`` and
``hold/shift/SS``, 1 of 68,232 endpoints). The threshold voltage ECO of the
final stage had read that path over 17 ps: its constraints carried the
reference pin that the clock tree stage had found nearest the mean clock
arrival with placement parasitics
(``u_scoreboard.g_entry[36].u_entry.wait_q[2]/CLK``), while sign-off, on the
routed layout's extraction, counted the port's budget from
``g_core[6].u_prefetch.write_buffer_q[0]/CLK``, about 19 ps later at SS.

The ECO now reads the constraints again once the routed parasitics are in,
as the clock tree stage reads them, so that every port budget counts from
the routed layout's mean arrival (``flow/final/vt_swap.tcl``, commit
de8c8b4). Run p28 is the final stages alone, again on a copy of run p27's
build folder: ``make finish`` redid stage 6 only, since only the final
group's inputs changed.

Figures
-------

From ``vt_swap.rpt`` and the final stage's log:

=============================================  ===============  ===============
figure                                         run p27          run p28
=============================================  ===============  ===============
before the ECO: setup at SS                    -36.86 ps        -36.86 ps
before the ECO: hold at SS / FF / TT           +9.50 / -17.31   -2.05 / -17.31
                                               / -4.89 ps       / -4.89 ps
threshold voltage ECO swaps (setup, hold,      500              503 (23, 492,
slew)                                                           2)
after the ECO: setup at SS                     +6.55 ps         +6.55 ps
after the ECO: hold at FF / TT / SS            +2.89 / +12.30   +2.90 / +9.04
                                               / +17.52 ps      / +3.67 ps
=============================================  ===============  ===============

With the routed port budgets the ECO sees the SS port path under zero before
it swaps (-2.05 ps), as sign-off did, and ends with hold at SS at +3.67 ps.
Six FF paths stay under the 8 ps that it aims at, with no swap found that
keeps setup. The final stages took 20 minutes.

Sign-off
--------

Not run on this database yet (a whole run takes about 90 minutes on 12
threads). Until it is run, the block's sign-off figures are run p27's (its
record), and run p28's hold at SS is the flow's own reading.
