Run p15: run p14's route with the router's patches kept
========================================================

Main at 0feb778: the routed report (``flow/eco/routed_report.tcl``) runs
as the fill step's last hook, after the step has written its database, so
its extraction no longer takes the router's patches off the wires of the
final database. ``make finish`` kept run p14's results through the
detailed route (front, back and route inputs unchanged) and made the fill
step and the final stages again (log ``build/p15-finish.log``, not
committed): fill step 246 s, final stages 673 s. The GDS merge gave no
"Joining path" warning (run p14: 27). The routed report read the same
worst slacks as run p14's: setup -37.7036 ps, hold -25.0659 ps.

Sign-off of the layout groups
-----------------------------

``signoff run signoff/tile_replay_scheduler.toml --only drc,lvs,routing
--out build/signoff/p15-layout -j 12`` (log ``build/p15-layout.log``),
with run p14's pending rows for those groups still listed:

=========  ===================================================================
group      what it read
=========  ===================================================================
lvs        7 of 8: every check passed; the one failure is that nothing
           failed under the pending row ``lvs`` any more (run p14: 26 M2
           items missing from the GDS)
drc        3 of 4: every judged rule passed on the deck's 169 of 841
           windows; the one failure is the empty pending row (run p14:
           V1.M2.EN.2 48,679 and four more rules); 121,103 markers lie in
           18 rules that stock blocks break too, which sign-off does not
           judge
routing    6 of 7: every check passed; the one failure is the empty pending
           row (run p14: corner spacing on M2 to M6 and end-of-line misses)
=========  ===================================================================

The three pending rows are removed. The other groups were not run on this
final database; their figures are run p14's, from the same detailed route.

The routed layout (the flow's final picture):

.. image:: images/p15-routed.png
