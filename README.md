# Tile replay scheduler

The tile replay scheduler feeds the eight rasterizing cores of a tile-based
GPU. It reads the replay list that the binning pass leaves in L2 over a
256-bit AXI4 read master, gives each screen tile's bin to a core, stages
each core's command words in its own SRAM, holds back every tile-job whose
draw depends on an unretired draw, and returns the cores' completion records
to the command processor in API order. It is one flat block,
`tile_replay_scheduler`, in ASAP7 at 800 MHz, with twelve 256x64 SRAMs and an
L-shaped outline.

![Routed design, run p18, from the flow's final picture](runs/images/p18-routed.png)

The block is **not signed off**: the workload's throughput goals are
open, and every other group of the sign-off passes on the routed design.
The RTL, the testbench, the reference model, the constraints, the
project's own checks and the flow to the GDS are in place. Run p18 made
the flow from an empty build folder, with registers far from their leaf
moved to a nearer leaf in the tree stage, margins in the global route
repair, and a threshold voltage ECO in the final stage
(`flow/final/vt_swap.tcl`) ([record](runs/p18-far-leaves.rst)). Run p19
ran the final stages again on that route with the ECO aiming at 8 ps of
hold. Its whole sign-off run (`signoff run
signoff/tile_replay_scheduler.toml --record`, both modes, every corner,
12 threads, 8,678 s) ended **SIGNOFF OPEN**: 27 groups pass and goals is
the only open one. Setup is +12.41 ps at SS, hold +7.58 ps at FF, clock
pin slew 44.89 ps at TT; routing, DRC, LVS, electrical limits, grid, IR
drop, power, crossings, equivalence, gate-level simulation, coverage and
mutants pass. The project's own checks all pass on the same database.
`runs/signoff.csv` holds this run's figures, and the
[record](runs/p19-hold-margin.rst) gives the rest. The records of earlier
runs are listed in [runs/index.rst](runs/index.rst).

The RTL is frozen (see RTL freeze in `doc/plan.rst`, which also gives the
outline set at freeze). From here on an RTL change needs a reason from a
report, a review or a failing test.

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
| tile-jobs issued a cycle | at least 1.0 | 0.9992 (open) | bench `test=workload`, 63ea86d |
| completions returned a cycle | at least 1.0 | 0.9771 (open) | bench `test=workload`, 63ea86d |
| bits fetched a cycle | at least 256 | 252.5 (open) | bench `test=workload`, 63ea86d |
| head latency | at most 7 cycles | 4 | bench `test=latency`, 63ea86d |
| setup at SS, placed, ideal clocks | slack at least 0 | +3.1 ps | [p7](runs/p7-global-route-repair.rst) |
| setup at SS after the clock tree, global route parasitics | slack at least 0 | -11.1 ps, TNS -50.0 ps (open: scoreboard entry `ready` registers) | [p11](runs/p11-first-routed.rst) |
| hold at FF after the clock tree, global route parasitics | slack at least 0 | -1.8 ps after 151 hold buffers at global route | [p11](runs/p11-first-routed.rst) |
| setup and hold at SS, TT and FF, both modes, routed | slack at least 0 | setup +12.41 ps at SS (function mode), hold +11.29 ps at TT and +7.58 ps at FF (both modes) | `signoff run`, [p19](runs/p19-hold-margin.rst) |
| port register clock arrival, routed | within 62.5 ps of the mean at every corner | worst 29.5 ps at SS, 0 of 1,300 over | `signoff run`, [p19](runs/p19-hold-margin.rst) |
| clock pin slew at TT, routed | at most 60 ps | 44.89 ps, 0 of 32,370 pins over | `signoff run`, [p19](runs/p19-hold-margin.rst) |
| clk mean insertion at SS, routed (specification) | at most 400 ps, registers' 1st to 99th percentile within 62.5 ps | 609.5 ps (open), 52.0 ps | `make clock-insertion` on run p20's route ([p24](runs/p24-typical-corner-eco.rst)) |
| global route overflow | none | none (25.79% of M2 to M7 used) | [p18](runs/p18-far-leaves.rst) |
| SLVT share of cells | at most 32% | 4.27% on the final database | `make slvt-check` on [p19](runs/p19-hold-margin.rst) |
| power with every core parked | at most 15% of full load | 10.45% on the final netlist with extracted parasitics | `make power-check` on [p19](runs/p19-hold-margin.rst) |
| power with two cores busy | at most 40% of full load | 36.73% on the final netlist with extracted parasitics | `make power-check` on [p19](runs/p19-hold-margin.rst) |
| static IR drop at 1.25 times full load | at most 3% (2.4% at full load) | 1.43% on VDD and 1.19% on VSS in sign-off's static analysis from the bump array at full load; the check passes | `signoff run`, [p19](runs/p19-hold-margin.rst) |
| cells | 150,000 planned after trial synthesis (size bar 1.5 times that) | 159,982 synthesized | [p5](runs/p5-frozen-rtl.rst) |
| utilization over the L at RTL freeze | 53% | 52.91% placed on the frozen outline of 286.20 um | [p6](runs/p6-frozen-outline.rst), [p7](runs/p7-global-route-repair.rst) |
| utilization over the L, final database | (53% planned) | 56.52%, taps and repair buffers in, fill out | `make utilization-check` on [p19](runs/p19-hold-margin.rst) |
| detailed route violations | none | 0 after iteration 7 of the one detailed route; sign-off's routing group: 0 violations, opens and shorts | [p18](runs/p18-far-leaves.rst) |
| setup and hold at SS, TT and FF, routed, flow's extraction | slack at least 0 (8 ps of hold aimed at) | setup +15.13 ps, hold +8.01 ps at FF, +11.29 ps at TT after the threshold voltage ECO's 261 swaps (before it +16.06 and -0.56 ps) | [p24](runs/p24-typical-corner-eco.rst) on run p20's route |

## Known weaknesses

These were found by runs, probes or reading, and are not yet mended. The
mutation run catches every mutant it draws (`signoff run --only mutants` at
b91096d: 30 of 30, and 20 of 20 in control logic), after a test that
`axi_rready` falls behind two back-to-back descriptor beats when the first
holds two descriptors (specification, Pipelines and Reservation rules).
With that bench, coverage reaches 99.38% of lines and 98.82% of branches,
and the eleven gate-level runs pass on the synthesized netlist of run p7
(`signoff run --only coverage,gatesim` at 5af0a25).

- The workload run measures its three figures between a quarter and three
  quarters of a four-pass replay, and that window is not steady: the
  records outstanding in the reorderer grow from 185 to 211 through it
  (trace of the run at 63ea86d), and every such record is a completion
  that the window misses. A change that starts the replay faster can
  therefore lower the completions figure. On a twelve-pass copy of the
  workload (a scratch copy of the bench, not committed) the rates were 0.9891 jobs, 0.9917
  completions and 253.28 bits a cycle, so in the long run the fetch rate
  limits all three. The causes found by that trace are listed in the
  pending row `goals`.
- The test that catches the crossing's snapshot registers loading during the
  core reset (in the `core_reset` run) sweeps the reset over 2 to 14 cycles
  after a snapshot launch. The mutant shows only for delays of 6 to 10, so a
  change to the crossing's timing could move that window out of the sweep.
- The scoreboard's descriptor store read path (`draw_scoreboard.sv`, the
  store's read side) is never reached by any run: a pass opens only after
  the pass before has sent all its descriptor beats, so the store never
  fills ahead of registration. It may be dead logic.
- The prefetcher's assertions (`segment_prefetcher.sv`, interface rules)
  check under `!reset`, where `reset` comes from the reset synchronizer.
  From a random or all-ones start they fire before `rst_n` has passed the
  synchronizer. The sign-off's gate-level runs carry no assertions, so no
  check fails on it.
- Global routing needed 29 extra iterations at the notch's inner corner
  while the clock tree's root nets kept their double-spacing rule (runs p5,
  p7 and p8). The tree is now built without it (`flow/back.mk`), and
  global route clears its overflow in 8 (runs p9 to p11).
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
  and it may swap a hold path's capture flop; on run p20's route it then
  left hold at +8.01 ps at FF, +11.29 ps at TT and +18.60 ps at SS, setup
  at +15.13 ps, with 261 swaps, six of them on drivers of pins over 90% of
  their slew limit. No repair that changes wires follows the route: a repair that takes
  the wires off only the changed nets made the router count 1.9 million
  violations at 20% of its first iteration (run p14's probe), and one that
  routes every net again costs a whole detailed route. Run p14's and run
  p16's sign-off read the same worst slacks as the flow's own extraction.
  Run p16's detailed route left one M2 spacing violation beside
  obstructions at the edge of the rows, from iteration 6 to the end of its
  64 iterations.
- extract_parasitics takes the router's patches off the wires. Runs p12 to
  p14 extracted on the routed database before it was written, and their
  GDS broke V1.M2.EN.2 (48,679 places in run p14), the M2 and M3 corner
  spacings and V1.S.3, lacked M2 items, and sign-off's routing check found
  corner spacing and end-of-line misses. On five sample windows of run
  p14's route database streamed with its patches, the kit's deck found
  none of the judged rules. The routed report now runs after the fill step
  has written its database, and on run p15's final database sign-off's
  drc, lvs and routing groups passed every check.
- The scoreboard entries' `ready` registers missed setup by up to 22.8 ps
  after routing (run p16; 37.7 ps in run p14, 9.8 ps in run p17); in run
  p18 setup passes at SS by 11.98 ps, at a prefetch buffer register fed
  from `core_cmd_ready[2]`. With the tree balanced,
  the capturing clock still arrives about 45 ps before the launching
  `compare_masks_q` clock, and the 5% derates on the two clock paths,
  which part near the root, cost about 38 ps after reconvergence
  pessimism. The entry's ready logic takes 1,129 ps of the 1,250 ps cycle.
- The balanced tree is deep: the clk registers' mean arrival at SS is
  609.5 ps on run p20's routed database (`make clock-insertion`; 620.8 ps
  on run p16's), through up to thirteen chain buffers in front of a leaf,
  against the 400 ps that the specification derives (Clock tree, under
  Clocks, resets and modes), so the derates weigh more on every path whose
  clock paths part early. The chain buffers in front of the clock gates
  toggle in every run, and the idle power rose from 8.0% to 10.6% of full
  load (run p14 to p16; 10.45% in run p18). The tree's hold repair
  inserted 9,657 buffers in run p20. The tree builder's own trunk brings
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
- The routed block passes sign-off with small margins: hold +7.58 ps at
  FF and setup +12.41 ps at SS (run p19). Timed flat inside a chip, hold
  of a block of this kind reads a few picoseconds worse than alone, which
  is why the threshold voltage ECO aims at 8 ps of hold since run p19 (3
  ps in run p18, which left +3.07 ps). Four FF hold paths stay between
  7.58 and 8 ps, where no swap was allowed.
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
- The worst data slew on the routed layout is 311.1 ps at SS against 320
  (sign-off on run p19, the flow's extraction on run p20): a BUFx10 that
  drives the 99 loads of `g_core[7].u_prefetch.beat_read_q[1]`, which grew
  by 18% from the global route repair's estimate, and whose wire sets its
  slew, so a faster buffer leaves it at 313.5 ps (run p24). The repair now
  aims 30% under the limit (was 20%), which took that net to 205.6 ps at
  global route in run p23; no routed run has confirmed it yet.
- Scan chains cut from the bottom of the serpentine end 220 to 270 um from
  their ports on the top edge (run p5), which their half-period budget
  has so far covered.
- Detailed routing of the whole block needed about 45 GB in run p3,
  26.9 GB in run p11 and 31.8 GB in run p12's repair stage on 14 threads. A swap file on the local disk, which is
  not part of the project, is kept on the machine for it.
- Before a routed database exists, the power check gives every clock pin a
  20 ps transition, also on a database whose tree is built.
- `make ci` took 50 minutes in its last run (3,003 s), against an aim of
  20. Most of it is the flow through placement at this size: synthesis
  takes 9 minutes and global placement 20 to 34 (runs p6 and p7).
- The flow from an empty build folder to the GDS takes about three hours
  and a quarter (run p18, from the flow's logs: synthesis 8 minutes,
  floorplan 3, placement 27, clock tree 28, global route with its repair
  42, detailed route 68, fill 5, final stages with the ECO 16), the whole
  sign-off run 2 to 2.5 hours on 12 threads (7,245 s in run p18 and
  8,678 s in run p19, which shared the machine with the own checks; in
  run p18 the exceptions group ended 58 minutes after the group before it,
  while the timer went through the ports one at a time at SS), and the own
  checks about half an hour, so `make signoff` from an empty build folder
  takes about six hours.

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
| `make signoff` | the flow to the GDS, `signoff run` with every group in both modes, then the project's own checks |
| `make own-checks` | the project's own checks on the final netlist and layout: `scan-check`, `reset-check`, `slvt-check`, `utilization-check`, `power-check`, `clock-insertion` (see `doc/netlist_checks.rst` and `doc/layout_checks.rst`) |
| `make clock-insertion` | each clock's arrival at register and SRAM clock pins at SS and FF, with skew, port register spread and tree depth, on the final database or, with `CLOCK_INSERTION_STAGE` and `CLOCK_INSERTION_PARASITICS=estimate`, on an earlier one |
| `make check-floorplan` | the floorplan, supply and scan rules on the placed database |
| `make power-sources` | writes `signoff/power_sources.toml`, the bump feed points, from the floorplan's grid |
| `make model` | the two Rumur models of the replay rules |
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
| `flow/` | flow settings and hook scripts: `config.mk` and `scripts/` up to placement, `back.mk` and `back/` for the clock tree, `route.mk` and `route/` for routing, `eco/` for the routed report, `final/` for the final stage and its threshold voltage ECO |
| `checks/` | the project's own checks on the netlist and the layout |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the models and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
