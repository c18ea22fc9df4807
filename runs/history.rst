Findings of earlier runs
========================

Each item below was a weakness of the layout that a later run mended or
that no longer applies. They are kept here with the runs that found them;
the README lists only what is open.

- Global routing needed 29 extra iterations at the notch's inner corner
  while the clock tree's root nets kept their double-spacing rule (runs p5,
  p7 and p8). The tree is now built without it (``flow/back.mk``), and
  global route clears its overflow in 8 (runs p9 to p11).

- extract_parasitics takes the router's patches off the wires. Runs p12 to
  p14 extracted on the routed database before it was written, and their
  GDS broke V1.M2.EN.2 (48,679 places in run p14), the M2 and M3 corner
  spacings and V1.S.3, lacked M2 items, and sign-off's routing check found
  corner spacing and end-of-line misses. On five sample windows of run
  p14's route database streamed with its patches, the kit's deck found
  none of the judged rules. The routed report now runs after the fill step
  has written its database, and on run p15's final database sign-off's
  drc, lvs and routing groups passed every check.

- The scoreboard entries' ``ready`` registers missed setup by up to 22.8 ps
  after routing (run p16; 37.7 ps in run p14, 9.8 ps in run p17); in run
  p18 setup passes at SS by 11.98 ps, at a prefetch buffer register fed
  from ``core_cmd_ready[2]``. With the tree balanced,
  the capturing clock still arrives about 45 ps before the launching
  ``compare_masks_q`` clock, and the 5% derates on the two clock paths,
  which part near the root, cost about 38 ps after reconvergence
  pessimism. The entry's ready logic takes 1,129 ps of the 1,250 ps cycle.

- In run p16 the SRAM clock pins joined the wrapper leaf nearest each
  macro after the balancing. Both reorder bank SRAMs hung on a leaf whose
  buffer is 59.4 and 26.0 um from their clock pins, and two registers on
  that leaf read 86.7 ps of clock slew at TT (the limit is 60). The
  prefetch SRAMs' write data inputs missed hold by up to 4.6 ps at FF
  after routing. Since 16046ed each SRAM clock pin hangs behind a buffer
  of its own that the balancing treats as a leaf, and the hold repairs
  give the SRAM clock pins 10 ps more hold uncertainty; the tree stage of
  run p17 kept the balancing target at 693.5 ps and left hold at +4.8 ps
  (run p16: +0.8 ps). On run p17's routed layout the flow's own
  extraction read setup -9.8 ps (2 endpoints) and hold -16.3 ps at a
  scoreboard entry's scan input, with no SRAM input among the ten worst
  hold endpoints and no detailed route violation; sign-off read the same
  ([record](runs/p17-sram-clock-buffers.rst)).

- The clock tree builder placed leaf buffers over SRAMs and in the notch,
  and legalization moved them to the macros' and the notch's edges (run
  p11: 192 clock nets with their driver more than 25 um from the mean
  place of their sinks). The tree stage now moves such buffers back beside
  their loads (157 in run p16, 43 still over 25 um after legalization) and
  splits the leaves whose clock pins read over 50 ps of slew on placement
  parasitics (11 nets in run p16).

- Run p29's clock tree left two crossing registers,
  ``u_crossing.job_count_q[13]`` and ``[11]``, 70.1 and 67.9 um from the
  leaf of their gated branch (32 registers), which had no nearer leaf; the
  placement estimate read their clock pins under the 50 ps split limit,
  and routed they read 61.70 and 61.52 ps of clock slew at TT against 60.
  The clock tree ECO's swap of that leaf buffer to SLVT took only 2.7 ps
  off. Since run p32 a register that stays over 45 um from its leaf hangs
  behind a buffer of its own beside the leaf (``clock_balance::hang_far``),
  and run p32's worst clock pin read 34.82 ps at TT in sign-off
  ([record](p32-far-registers-hung.rst)).

- Run p29's worst data slew was 372.8 ps at SS against 320, on three loads
  of ``net21228``, from a placement repair buffer at (140.6, 179.8) um
  round the notch's inner corner to loads 135 um away. The net read
  378.0 ps on the global route database: the incremental route after the
  global route repair had given it a guide that climbs in steps through M3
  and M4 along the corner, and nothing repaired it after that route. Since
  run p32 the global route stage repairs slew and capacitance a second
  time after its incremental route (8 nets and 13 buffers in run p32), and
  run p32's worst data slew read 279.7 ps at SS in sign-off.

- The hand-off constraints' reference pins were chosen in one timing
  session with SS, TT and FF loaded, where the clock arrivals mix the
  corners: on run p32's final database that session read the clk mean in
  the function mode at 467.2 ps at TT and 371.4 ps at FF, where sessions
  of one corner read 470.5 and 377.7 ps. The reference pins now come from
  one session a corner, and on run p32 they read the clock insertion
  check's means at every corner ([record](p32-far-registers-hung.rst)).
