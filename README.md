# Tile replay scheduler

The tile replay scheduler feeds the eight rasterizing cores of a tile-based
GPU. It reads the replay list that the binning pass leaves in L2 over a
256-bit AXI4 read master, gives each screen tile's bin to a core, stages
each core's command words in its own SRAM, holds back every tile-job whose
draw depends on an unretired draw, and returns the cores' completion records
to the command processor in API order. It is one flat block,
`tile_replay_scheduler`, in ASAP7 at 800 MHz, with twelve 256x64 SRAMs and an
L-shaped outline.

![Routed design, run p32, from the flow's final picture](runs/images/p32-routed.png)

The block is **not signed off**. Run p32's whole sign-off run
(`signoff run signoff/tile_replay_scheduler.toml --record`, both modes,
every corner) ended **SIGNOFF OPEN**: 27 groups passed, none failed, and
goals is open ([record](runs/p32-far-registers-hung.rst)). Setup and hold
pass at every corner in both modes (setup +3.68 ps at SS, hold +3.24 ps at
FF), the port registers arrive within 45.3 ps of the mean against 62.5,
the worst clock pin slew is 34.8 ps at TT against 60, the worst data slew
279.7 ps at SS against 320, and the static drop is 1.46% on VDD and 1.60%
on VSS against 2.4%. Open:

- the three throughput goals (pending rows in `signoff/pending`): the
  worst of the workload's ten variants gives 0.9887 tile-jobs, 0.9887
  completions and 253.12 bits a cycle against 1.0, 1.0 and 256 (bench at
  31c8f42);
- the clk mean insertion at SS: 634.2 ps on run p32 against the
  specification's 400 ps (pending row `clock-insertion`).

Run p32 is run p27's RTL and placement (the error 6 pass taken from its
pass end, review row R55, and the SRAM grid's halo at 1 um above and below
each SRAM), with the clock tree built again without the tree builder's
dummy loads and with the registers that stay over 45 um from their leaf
behind buffers of their own, a second slew repair after the global
route's incremental route, no detailed route violation, and two threshold
voltage ECOs on the routed database: one on the clock tree, which swapped
the crossing's late `sent_clk` branch and a four-cell branch in front of
scoreboard entry 40 to SLVT, and one on the data paths.

Since the RTL freeze at 63ea86d the RTL has changed for failing goals and
failing tests only: the reader's read arbitration, a job queue of 20
entries per core, the reorderer's head taken first and carried through its
read stages, registration that reads every descriptor from the descriptor
store, two faults found at short L2 latency, and six design faults found
at the ports (a faulty segment beat, a record beyond its draw's
`tile_count`, the abort's flush on the completion stream, command words
owed at a flush or DONE, the snapshot after a short core reset, and error
6's pass when passes in flight share draw indices); each has its row,
failing case and covering run in `doc/design_review.rst` (rows R20 to
R55). On the RTL of run p32, the testbench (15 of 15), coverage (99.73% of
lines, 99.11% of branches) and mutants (30 of 30, and 20 of 20 in control
logic) pass, and the eleven gate-level runs pass on run p32's synthesized
and final netlists from three random starts and from all ones (run p32's
whole sign-off run at d6dc7d2). The
records of every run are listed in [runs/index.rst](runs/index.rst).

## Targets

Figures come from the runs named in the last column: testbench figures from
`signoff run signoff/tile_replay_scheduler.toml --only design,bench` at the
commit given, layout figures from the runs in [runs/index.rst](runs/index.rst).
The specification's limits are in `signoff/tile_replay_scheduler.limits.toml`.
The specification's cell limit is 150,000, the planned size after trial
synthesis: the first estimate of 50,000 did not count the storage that the
units hold in flops (run p1 gives the split by unit).

| target | limit | measured | run |
|---|---|---|---|
| tile-jobs issued a cycle, less any rise of the records outstanding, worst of the ten workload variants | at least 1.0 | 0.9887 (open) | bench `test=workload`, 31c8f42 (RTL of d67f250) |
| completions returned a cycle, worst of the ten workload variants | at least 1.0 | 0.9887 (open) | bench `test=workload`, 31c8f42 (RTL of d67f250) |
| bits fetched a cycle, less any rise of the beats fetched ahead of the records returned, worst of the ten workload variants | at least 256 | 253.12 (open) | bench `test=workload`, 31c8f42 (RTL of d67f250) |
| head latency | at most 7 cycles | 4 | bench `test=latency`, ffb3234 |
| setup at SS, placed, ideal clocks | slack at least 0 | +6.9 ps | [p27](runs/p27-grid-halo.rst) |
| setup at SS after the clock tree, global route parasitics | slack at least 0 | -6.2 ps, TNS -6.2 ps, after the hold repair (mended on the routed layout by the ECO) | [p32](runs/p32-far-registers-hung.rst) |
| hold at FF after the clock tree, global route parasitics | slack at least 0 | +4.9 ps after 1,166 hold buffers at global route | [p32](runs/p32-far-registers-hung.rst) |
| setup and hold at SS, TT and FF, both modes, routed | slack at least 0 | setup +3.68 ps at SS (function mode), hold +3.24 ps at FF, +13.19 ps at TT and +20.98 ps at SS (both modes) | `signoff run`, [p32](runs/p32-far-registers-hung.rst) |
| port register clock arrival, routed | within 62.5 ps of the mean at every corner | worst 45.3 ps at SS, 40.2 ps at TT and 41.4 ps at FF, after the clock tree ECO (69.4 ps at SS before it, in the flow) | `signoff run`, [p32](runs/p32-far-registers-hung.rst) |
| clock pin slew at TT, routed | at most 60 ps | 34.8 ps, 0 of 33,604 pins over | `signoff run`, [p32](runs/p32-far-registers-hung.rst) |
| data slew, routed, every corner | at most 320 ps (Liberty) | 279.7 ps at SS, 255.3 ps at TT, 259.7 ps at FF, 0 pins over | `signoff run`, [p32](runs/p32-far-registers-hung.rst) |
| clk mean insertion at SS, routed (specification) | at most 400 ps, registers' 1st to 99th percentile within 62.5 ps | 634.2 ps (open), 57.7 ps | `make clock-insertion` on [p32](runs/p32-far-registers-hung.rst) |
| global route overflow | none | none (26.91% of M2 to M7 used) | [p32](runs/p32-far-registers-hung.rst) |
| SLVT share of cells | at most 32% | 3.03% on the final database | `make slvt-check` on [p32](runs/p32-far-registers-hung.rst) |
| power with every core parked | at most 15% of full load | 9.9% on the final netlist with extracted parasitics | `make power-check` on [p32](runs/p32-far-registers-hung.rst) |
| power with two cores busy | at most 40% of full load | 34.6% on the final netlist with extracted parasitics | `make power-check` on [p32](runs/p32-far-registers-hung.rst) |
| static IR drop at full load | at most 2.4% (3% at 1.25 times full load) | 1.46% on VDD, 1.60% on VSS at 95.92 mW, each SRAM counted at 1.5 mW or more (estimate, typical-only SRAM view) | `signoff run`, [p32](runs/p32-far-registers-hung.rst) |
| cells | 150,000 planned after trial synthesis (size bar 1.5 times that) | 150,830, buffers and ties aside (167,322 synthesized) | `signoff run` on [p32](runs/p32-far-registers-hung.rst) |
| utilization over the L at RTL freeze | 53% | 52.91% placed on the frozen outline of 286.20 um; 54.5% on the RTL of 95f9185 | [p6](runs/p6-frozen-outline.rst), [p7](runs/p7-global-route-repair.rst); `make place` and `make check-floorplan` at 95f9185 |
| utilization over the L, final database | (53% planned) | 58.07%, taps and repair buffers in, fill out | `make utilization-check` on [p32](runs/p32-far-registers-hung.rst) |
| detailed route violations | none | 0 after iteration 7 | [p32](runs/p32-far-registers-hung.rst) |
| setup and hold at SS, TT and FF, routed, flow's extraction | slack at least 0 (8 ps of hold aimed at) | setup +3.68 ps, hold +3.24 ps at FF, +13.19 ps at TT and +20.98 ps at SS after the clock tree ECO's 47 swaps and the data ECO's 406 (before them -16.06 and -4.21 ps) | [p32](runs/p32-far-registers-hung.rst) |

## Known weaknesses

These were found by runs, probes or reading, and are not yet mended.

- The three throughput goals stay short on the worst of the workload's ten
  variants (specification, Throughput measurement): 0.9887 tile-jobs,
  0.9887 completions and 253.12 bits a cycle, all on `workload_budget` with
  the cores completing 24 cycles after the last word, against 0.9929 to
  0.9983 and 254.18 to 255.56 on the other nine (bench at 31c8f42, the RTL of
  d67f250). The tile-job figure is the tile-jobs issued less any
  rise of the records outstanding over the window: the `workload` case
  with the cores at 24 cycles issues 1.0011 a cycle and is judged at
  0.9983. The bits figure is taken the same way from the beats fetched
  ahead of the records returned: the worst variant takes 6,206 beats on R
  (255.67 bits a cycle), but the fetch runs 62 beats further ahead of the
  returns over the window, so it is judged at 6,144 beats, the rate of the
  completions. In the worst variant's 6,214
  cycles the completion stream returns no record in 70, most of them in
  pass 4: the first record of a pass waits until the count check of the
  pass before ends, so the core of that pass's first bin falls behind the
  return order. The other variants lose 8 to 33 cycles each, mostly one or
  two at a time at bin boundaries with the head record in the block. The
  pending rows of the three goals give the lost cycles by cause.
- The `core_reset` run catches held snapshot registers that load during the
  core reset only where the reset falls after the register file has seen
  the snapshot's request and before it takes the snapshot: at delays 6 to 10
  and 23 to 29 of the 0 to 48 clk cycles that it sweeps after a `PARK_MASK`
  write (a mutant put in by hand, at a374cbd). The sweep spans both of the
  write's snapshots with margin (specification, Clock crossing), so a change
  of a few cycles in the crossing stays inside it.
- The workload's figures move with the L2 latency, which the specification
  fixes at 32 cycles for throughput only. On a copy of the testbench with
  the L2 model at each fixed latency from 1 to 40 cycles (not committed),
  on the RTL at 4911cfd and the four-pass workload with its earlier
  quarter-to-three-quarters window, the completions figure ranged from 0.9238 (40
  cycles) to 0.9948 (16 cycles) and fell below the workload run's floor of
  0.975 at 21 of the 40 latencies, among them 30 and 31 cycles (0.9443 and
  0.9616). Tile-jobs stayed above 1.0 a cycle up to 31 cycles and fell to
  0.9381 at 39. Every other run passed at every latency.
- The reader lets a pass stream only once every opened pass is registered
  (``registered_passes``). When the next pass opens before the one ahead of
  it has finished registering, that one's stream reads wait for the next
  pass's registration too. In the partial run, where a pass of 24 draws
  registers from 12 descriptor beats, reading every descriptor from the
  store (95f9185) delayed the end of pass 4's registration by 7 cycles, past
  the opening of pass 5 (a probe copy of the RTL with printouts, not kept),
  and pass 4's stream reads waited about 140 cycles more. The partial
  window's figure fell from 0.2267 to 0.2087 tile-jobs a cycle. A flag per
  pass from the scoreboard would remove the wait. The workload's steady
  window is not affected.
- The reader's rules after an L2 stall, at latencies above 48 cycles and
  with stream beats of varying latency are stated in the specification
  from reasoning (design review rows R23, R29 to R31); no run covers them.
- The setup repair at global route stopped twice with GRT-0229 (an edge
  usage of 65535) after undoing buffer removals (runs p9 and p10). It now
  runs without buffer removal, and run p11 ended without the stop; the
  fault in the incremental route itself is not mended.
- The layout is routed once, to the router's default of 64 iterations
  (`flow/route.mk`; run p14: no violation after iteration 7). The scan
  ports are buffered after the clock tree (`flow/back/port_buffers.tcl`),
  the global route repair carries margins for what routing costs, and the
  stage on the routed database (`flow/eco/routed_report.tcl`) only
  extracts and reports. Since run p18 the final stage swaps cells between
  their threshold voltage flavors, which share one footprint, to mend the
  last setup, hold and slew misses (`flow/final/vt_swap.tcl`); it moves
  no pin and adds no wire, so it cannot mend a miss that needs a new
  buffer. Since run p24 it reads TT as well as the slow and fast corners
  (the final stage alone loads TT, from the Makefile's finish target),
  and it may swap a hold path's capture flop. Since run p28 it reads the
  constraints again once the routed parasitics are in, so that port
  budgets count from the routed mean arrival as sign-off's do. Since run
  p29 a clock tree ECO runs ahead of it (`flow/final/clock_vt.tcl`): a late
  port register's whole branch, and a leaf buffer whose clock pins are
  slow, swap one flavor faster. On run p32's route the two ECOs made 47
  and 406 swaps and left setup at +3.68 ps, hold at +3.24 ps at FF,
  +13.19 ps at TT and +20.98 ps at SS. A buffer that a miss needs must
  come before detailed routing: since run p32 the global route stage
  repairs slew and capacitance a second time after its incremental route,
  which had left one net round the notch's inner corner at 378.0 ps in
  run p29. No repair that changes wires follows the route: a repair that takes
  the wires off only the changed nets made the router count 1.9 million
  violations at 20% of its first iteration (run p14's probe), and one that
  routes every net again costs a whole detailed route. Run p14's and run
  p16's sign-off read the same worst slacks as the flow's own extraction.
  Run p16's detailed route left one M2 spacing violation beside
  obstructions at the edge of the rows, from iteration 6 to the end of its
  64 iterations, and run p27's first one a VIA23 on the last M3 track
  beside the notch, 13 nm from it; since then an M3 blockage one track
  wide keeps wires off that track (`flow/route/drt_prepare.tcl`).
- The balanced tree is deep: the clk registers' mean arrival at SS is
  634.2 ps on run p32's routed database (`make clock-insertion`; 630.8 ps
  on run p29's, 633.5 ps on run p27's, 609.5 ps on run p20's), with up to 20 tree cells in front
  of a register,
  against the 400 ps that the specification derives (Clock tree, under
  Clocks, resets and modes), so the derates weigh more on every path whose
  clock paths part early. The chain buffers in front of the clock gates
  toggle in every run, and the idle power rose from 8.0% to 10.6% of full
  load (run p14 to p16; 9.9% in run p32). The tree's hold repair
  inserted 9,463 buffers in run p32. The tree builder's own trunk brings
  its leaves to 338 ps and its registers to 390 ps at SS, and it hangs
  every gate at that level, so each gated branch (218 to 288 ps below its
  gate for a core slice) comes on top. Runs p21 to p23 placed the gates
  among their registers, hung them on earlier trunk nets and split the
  gates that span the notch's inner corner; the tree stage came down to
  509 ps (run p21), but hold missed at global route or the trunk slowed
  under the added loads, so the tree's scripts stay as they were
  ([p21](runs/p21-gates-hung-higher.rst), [p22](runs/p22-slice-gates-split.rst),
  [p23](runs/p23-corner-gates-split.rst)). A trunk of the project's own,
  whose path to each gate is no longer than the straight distance, with
  taps of their own for the gates, is the next step.
- The balancing reads placement parasitics with clock wires estimated on
  M5. On run p14 the routed mean arrival per gated branch differed from
  that estimate by 11 ps (standard deviation) and by up to 40 ps on the
  scoreboard entries and the crossing; on run p16 27 scoreboard `wait_q`
  clock pins arrive more than 62.5 ps after the mean (none is a port
  register).
- The routed block's timing margins are small: hold +3.24 ps at FF and
  setup +3.68 ps at SS in sign-off (run p32). Timed flat inside a chip,
  hold of a block of this kind reads a few picoseconds worse than alone,
  which is why the threshold voltage ECO aims at 8 ps of hold; on run
  p32's route it found no swap that kept setup for the ten FF paths left
  under that. The worst of them are scan inputs of scoreboard entry 33
  (`wait_q[46]/SI`, +3.24 ps), whose gated clock branch spans the notch's
  inner corner (next item).
- A register that stays more than 45 um from its leaf buffer, where its
  gated branch has no nearer leaf, hangs behind a buffer of its own beside
  that leaf (8 registers behind 5 buffers in run p32). The 45 um rests on
  run p29 alone: its registers 47 to 63 um from their leaf read under
  50 ps of clock slew at TT and those 68 to 70 um away 61.5 to 61.7 ps.
  Registers 30 to 45 um from their leaf stay on it, and the split of a
  leaf net still follows the placement estimate of its slew.
- The clock tree stage balances the tree on placement parasitics, and a
  few clock nets are routed far longer than estimated, round the SRAMs and
  the notch's inner corner. The crossing's `sent_clk` branch arrived 76 to
  80 ps after the clk mean at SS on runs p27 and p29, against a limit of
  62.5 ps for its two port registers: its root net, from the gate at the
  inner corner, was routed about 180 um where the straight way is under
  40 um. The clock tree ECO swaps that branch to SLVT (45.3 ps in run
  p32's sign-off); the balancing itself does not see the detour. Scoreboard
  entry 33's gated clock sits just below the inner corner with registers
  on both sides of it: in run p31 two of its tree nets were routed 223 and
  128 um against half perimeters of 114 and 47 um, and three of its leaves
  came 47 to 57 ps later at FF than the tree stage estimated, which left
  hold at -18.8 ps there after the global route repair. Run p27's
  worst clock pin slew (78.93 ps at TT) came from a dummy load of the tree
  builder 68 um from its leaf buffer; the tree is built without dummy
  loads since run p29.
- `rst_n` is timed only by a `set_max_delay` of 1,250 ps that ignores
  clock latency, in both modes, with an input delay of 625 ps counted from
  the clock's edge at the port. Counted from the mean clock arrival, as
  the other ports' budgets are, the port itself was reached after the bound
  (run p13's global route: -31.9 ps).
- The flow's final report deletes every obstruction, and the database
  refuses to delete the system-reserved ones over the notch (ODB-1111).
  The final stage's hook skips those (`flow/final/final_prepare.tcl`).
- Three root nets of gated clocks (`u_crossing.sent_clk`,
  `u_register_file.gated_hclk` and `u_scoreboard.registration_clk`) span
  the notch's inner corner, so their trees cross the narrowest part of the
  L (run p7). Run p23 split these and 24 more gates in two at the corner,
  and setup and hold then missed at global route; that change was not kept.
- Scan chains cut from the bottom of the serpentine end 220 to 270 um from
  their ports on the top edge (run p5), which their half-period budget
  has so far covered.
- The hand-off abstract gives the L only by its obstructions, since the
  kit's technology LEF has no overlap layer: its size is the bounding
  square. The GDS carries filler and decap cells but no metal density fill,
  because the flow runs no fill step for this kit. The timing models leave
  out derates, clock uncertainty and the shift mode.
- Sign-off counts an SRAM's power with its clock as the workload gates it,
  which left the descriptor SRAMs at 0.244 mW against the 1.5 mW that the
  requirements give for an enabled SRAM (run p20). The sign-off
  configuration adds 1.257 mW to every SRAM, so the other ten count more
  than they need to, and the drop is that much pessimistic.
- Detailed routing of the whole block needed about 45 GB in run p3,
  26.9 GB in run p11 and 31.8 GB in run p12's repair stage on 14 threads. A swap file on the local disk, which is
  not part of the project, is kept on the machine for it.
- Before a routed database exists, the power check gives every clock pin a
  20 ps transition, also on a database whose tree is built.
- `make ci` takes about 50 minutes against an aim of 20. Since 5b80f28 the
  function checks run beside the flow, on 6 and 8 threads, and end well
  inside it (about 9 minutes for lock, design, bench, coverage and
  mutants). The flow through placement is the rest: synthesis 7 minutes,
  floorplan 3, global placement 24 and detailed placement with its repair
  11 (run p20), then `signoff --early` 5 minutes and the floorplan check.
  It cannot stop after global placement, because the grid connectivity
  and halo rules of the floorplan check need cells on rows (PSM-0069 on
  run p20's globally placed database). A whole `bash .ci/run` from a fresh
  clone of 405bc82, with an empty home and build folder, passed in 2,993 s
  on this machine while other jobs used about half of its cores.
- The flow from an empty build folder to the GDS took 8,948 s in run p27's
  first pass (synthesis to the clock tree 41 minutes; detailed route 39)
  and 7,635 s in run p26, with nothing else on the machine during
  detailed routing. The whole sign-off run took 4,790 s on
  12 threads in run p32, beside the own checks and then the hand-off views
  and the IR report (the ir group alone ended 36 minutes after the group
  before it), and the own checks about half an hour, so `make signoff`
  from an empty build folder takes about four and a half hours, more with
  the hand-off views.

## Tools

You need these installed tools. None is shipped here.

| tool | used for |
|---|---|
| `signoff` | the project's sign-off: only its SIGNOFF PASS signs the block off |
| OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`) | synthesis, floorplan, placement and the later stages |
| Yosys with `read_slang`, OpenROAD, KLayout | run by the flow |
| Verilator 5 | the testbench, run by `signoff`, and the gate-level runs of the power check |
| Icarus Verilog 13 | the scan shift and four-state reset checks |
| Python 3.11 | the reference model and the case generator |
| Rumur | `make model` only |

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow up to each stage; `finish` writes the final database and the GDS |
| `make signoff` | the flow to the GDS, `signoff run` with every group in both modes, then the project's own checks and the hand-off views |
| `make own-checks` | the project's own checks on the final netlist and layout: `scan-check`, `reset-check`, `slvt-check`, `utilization-check`, `power-check`, `clock-insertion` (see `doc/netlist_checks.rst` and `doc/layout_checks.rst`) |
| `make clock-insertion` | each clock's arrival at register and SRAM clock pins at SS and FF, with skew, port register spread and tree depth, on the final database or, with `CLOCK_INSERTION_STAGE` and `CLOCK_INSERTION_PARASITICS=estimate`, on an earlier one |
| `make check-floorplan` | the floorplan, supply and scan rules on the placed database |
| `make power-sources` | writes `signoff/power_sources.toml`, the bump feed points, from the floorplan's grid |
| `make views` | the hand-off views of the final database in `build/views/`: GDS, abstract, timing models at SS, TT and FF, netlists with and without supply pins, parasitics and the constraints of each mode (see `doc/integration.rst`) |
| `make ir-report` | sign-off's power and ir groups on the final database, then the full-load IR report in `build/views/ir_report.txt` with the drop on each rail and each SRAM's counted power |
| `make model` | the three Rumur models of the replay rules and the reorder pipeline |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases` |

`.ci/run` installs what it needs and calls `make ci`. The flow keeps its
results while the content of its inputs is unchanged, in three groups
(synthesis to placement, the clock tree, routing to the GDS), and redoes
the stages from the first one whose group changed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of the block, one module a file |
| `tb/` | the self-checking testbench and its models of L2, cores, sink and AHB master |
| `model/` | the Python reference model, the case generator and the Rumur models |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `scan.sdc` for the scan ports |
| `flow/` | flow settings and hook scripts: `config.mk` and `scripts/` up to placement, `back.mk` and `back/` for the clock tree, `route.mk` and `route/` for routing, `eco/` for the routed report, `final/` for the final stage and its threshold voltage ECOs on the clock tree and the data paths |
| `checks/` | the project's own checks on the netlist and the layout |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the models and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
