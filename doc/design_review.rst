Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and read again later for hazards between units. Each row below is a fault that
was shown with a failing case, the fix that the specification now carries, and
the testbench run or flow run that covers it. The status column gives what that run
gave at commit 2dd5f14 (testbench runs through ``signoff``), at the commit
named, or in the named layout run.

Faults in the first plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Segments read as a burst reach one core on consecutive cycles. Its SRAM takes one word a cycle, so ``axi_rready`` drops and R carries one beat in three.
     - serious
     - Single-beat segment reads on one ID, in rotation over cores, at most one grant per core in four cycles, ring words reserved before the AR, a skid buffer on R.
     - ``workload`` (``fetch_bits_per_cycle`` at 256 with ``axi_rready`` high in the window), ``backpressure``
     - runs pass; ``axi_rready`` high in the steady window, but 253.19 of 256 bits a cycle (open, 8544c76)
   * - R2
     - The fetch budget left out descriptors, headers and partly used beats, so full throughput was out of reach.
     - serious
     - One beat per tile-job as fetched, all shares included, with back-to-back segments sharing beats.
     - ``workload`` (all three figures in one steady window)
     - open: 0.9910 jobs and 0.9905 completions a cycle in the steady window (8544c76)
   * - R3
     - A pass of E draws leaves no entry for the next pass, so the pipe drains at every pass boundary.
     - serious
     - A pass holds at most E/2 draws. A longer header is replay error 1.
     - ``workload`` across passes, ``errors`` (code 1)
     - ``errors`` passes; throughput open (R2)
   * - R4
     - Tile 5 of pass P on a busy core and of pass P+1 on an idle core renders P+1 first.
     - serious
     - Tile affinity: a bin goes to the core that holds an unfinished bin of its tile.
     - ``dependencies`` (repeated tiles, skewed core latencies), message model
     - passes, and the message model finds no error
   * - R5
     - Nothing bounds the 512-record window, so a slow head lets a new record overwrite an old one, or parsing blocks R and deadlocks.
     - serious
     - Sequence numbers are reserved for a whole bin before its stream is read. Only stream reads wait for space.
     - ``backpressure`` (one core slow past 512 records, ``cpl_ready`` low), message model
     - passes, and the message model finds no error
   * - R6
     - A draw with no records never retires, and a wrong tile count hangs or retires early.
     - serious
     - Retirement follows the parser's own count and the end of the pass. The tile count is only checked.
     - ``errors`` (code 6), ``dependencies`` (culled draws)
     - passes
   * - R7
     - A gated entry whose enable flop starts at 0 gets no edge during reset and blocks the replay.
     - serious
     - Every gate enable is forced on while its domain's reset is asserted.
     - ``core_reset``, ``ahb_reset``, gate-level runs from random starts, four-state run
     - bench runs pass; all eleven runs pass on run p3's synthesized netlist from three random starts and from all ones (``signoff --only gatesim``, 815aab5), and on the frozen RTL's synthesized netlist (run p6, ``signoff --only gatesim`` at 479ba1f, 458 s); the four-state reset check passes on the frozen RTL and on run p5's synthesized netlist (``make reset-check``). On run p11's final netlist, sign-off's gate-level group passed in the whole sign-off run, and ``make reset-check`` passed its four runs
   * - R8
     - A core parked before its bin's records arrive counts as drained, its clock stops and the records are lost.
     - serious
     - Drained also needs nothing reserved or in flight. The distributor chooses a core only the cycle after its gate opens.
     - ``park``
     - passes
   * - R9
     - The register file held in reset by a synchronizer loses the first write after ``hresetn`` rises.
     - serious
     - ``hresetn`` is used directly as a synchronous reset and ``ahb_readyout`` is high in reset.
     - ``ahb_reset`` (access in the first cycle after reset)
     - passes
   * - R10
     - ``hresetn`` alone clears the park mask in mid-replay.
     - minor
     - The core domain keeps its own copy of every setting, changed only by the crossing.
     - ``ahb_reset`` with cores parked
     - passes
   * - R11
     - The edge channel beside the SRAM column is too narrow for a slice and two cores' port registers.
     - serious
     - The SRAM column stands 22 um from the left edge.
     - trial placement (density and congestion of the edge channel)
     - SRAM column at 22 um held by the floorplan check in runs p2, p3 and p5. Global route of runs p5 and p7 (frozen RTL) ended with no overflow after 29 extra iterations; what overflowed on the way lay at the notch's inner corner, not in the edge channel. Run p11 cleared global route in 8 extra iterations with no overflow after its repair; its detailed route markers cluster at the notch's inner corner and in the lower leg, not in the edge channel (``runs/images/p11-routed.png``)
   * - R12
     - At partial load the R path and reorderer gates never close, so partial power is near half of full.
     - serious
     - Beat-by-beat R gate, gates on the AR side, descriptor store, reorderer and register file.
     - power ratio script on ``idle`` and ``partial`` (``make power-check``)
     - on run p5's global route database (frozen RTL with the gates of the clock gate table, clock tree built, parasitics estimated from placement, typical corner, clock pins at 20 ps): idle 8.2% and partial 35.0% of the workload's standard-cell power, against 15% and 40% (``make power-check``). Run p2's placed netlist, before those gates, gave 33.9% and 63.0%. On run p11's final netlist with extracted parasitics: idle 8.00% and partial 34.88% (``make power-check``), within both limits
   * - R13
     - Each SRAM input needs hold buffers that no budget held.
     - minor
     - SRAM clock pins leave the macro tree, balanced with their wrapper registers. Buffers counted at the first placed run.
     - trial placement (hold buffer count), hold at FF
     - 371 hold buffers with ideal clocks in run p2, 11,442 after the tree in run p3. After the tree in run p5 (frozen RTL, chains grouped by clock gate): 6,372 hold buffers to an 8 ps margin, hold met at the fast corner. At global route p5 read -134.2 ps. On the frozen outline, run p7 gave 7,164 hold buffers after the tree and +5.2 ps, and run p8 read -615.2 ps at global route, inside scoreboard entries whose leaf clock nets were routed up to five times their pin box, which probes tied to the double-spacing rule on the tree's root nets; run p9 took that rule off before global route and stopped in its setup repair (GRT-0229), as did run p10 with the tree built without it. Run p11 repaired hold at global route to 0 ps with 151 buffers; routed, the whole sign-off run read hold at -30.3 ps at FF over 516 endpoints, the worst inside the scoreboard; which of them lie at SRAM inputs was not read. Since run p17 each SRAM clock pin hangs behind a buffer of its own in the balanced tree. On run p18's routed design the whole sign-off run read hold +3.07 ps at FF (passes, both modes); of the 812 SRAM input pins in its FF table the worst is a reorder bank address input at +4.72 ps and the next a prefetch SRAM write data input at +6.86 ps. With the final stage's threshold voltage swaps aimed at 8 ps of hold, run p19's whole sign-off run read hold +7.58 ps at FF (passes)
   * - R14
     - The head latency left out the port and transport registers.
     - minor
     - One transport stage, and the head bypass.
     - ``latency`` (``head_latency_cycles`` at most 7)
     - passes: 4 cycles


Hazards found on a second reading
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R15
     - The reader reserved queue entries on a core before it could read the tile that selects the core, so a bin either overtook its tile's earlier pass or blocked R behind unreserved beats.
     - serious
     - Each bin's tile index and record count stand in the pass header, so the core is chosen and its entries reserved before the first stream read.
     - ``dependencies`` (a tile held by a core with a full queue), message model
     - passes, and the message model finds no error
   * - R16
     - A whole bin goes to one core, so with 24-record bins the other cores starve and throughput falls to about a third.
     - serious
     - Sequence ranges are allocated per bin in bin order, and the streams of up to eight bins are read in rotation.
     - ``workload`` (24-record bins)
     - open: 0.9910 jobs a cycle (8544c76)
   * - R17
     - ``hresetn`` in the cycle after a start clears the configuration while the core domain copies it.
     - serious
     - The crossing's launch registers are not cleared by ``hresetn`` and are reloaded only when the crossing is idle. The same holds for status data under ``rst_n``.
     - ``ahb_reset`` (reset right after a ``START``)
     - passes
   * - R18
     - A one-beat write buffer reserved before the AR allows one segment read per core per 36 cycles.
     - serious
     - Only ring words are reserved before the AR. A skid buffer on R takes bunched beats, and ``axi_rready`` falls when a beat cannot move.
     - ``workload``, ``backpressure``
     - passes; fetch figure open (R1)
   * - R19
     - An error reported while the bus is idle reaches a gated register file with no clock edge and is lost.
     - serious
     - Every event from the crossing also opens the register file's gate, and is acknowledged only after it is captured.
     - ``errors`` (status read after an error raised with the bus idle)
     - passes


Faults found after RTL freeze
-----------------------------

These faults were found by running the testbench with the L2 model at fixed
latencies from 1 to 40 cycles, on a copy of the testbench outside the
repository. The interface sets no minimum L2 latency. Each fault was fixed at
its cause in the RTL, and the testbench now replays at short latencies. The
status column gives ``signoff run --only design,bench`` at commit 4911cfd,
and at 8e68ba1 (the same testbench on the RTL before the fixes).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R20
     - At an L2 latency of 1 to 8 cycles, ``ABORT`` in mid-replay: the last completion lets the flush begin and, in the same cycle, retires the first pass's draw and wakes a tile-job staged on core 0. The arbiter still issued while aborting, so it issues that tile-job in the cycle after the flush, into a cleared slice, and ``JOB_COUNT`` reads one more than the headers sent.
     - minor
     - The arbiter chooses no tile-job while the reader is aborting, as the specification states.
     - ``registers`` (replays at an L2 latency of 4 cycles, ``JOB_COUNT`` read after ``ABORT``)
     - passes; at 8e68ba1 the prefetcher's issue assertion fails
   * - R21
     - At an L2 latency of 1 to 16 cycles, in the error 6 case, the last pass is parsed to its end two cycles after the pass before it. Its end restarts the count check while the earlier pass's check runs, so the hold on the last pass's first record is never lifted, and after the last pass's own error 6 the completion stream stops at 23 of 34 records instead of at the fault.
     - serious
     - A pass is marked parsed only once the count check of the pass before it has ended.
     - ``errors`` (error 6 again at an L2 latency of 8 cycles)
     - passes; at 8e68ba1 the case returns 23 of 34 records


Changes after the review
------------------------

These changes to the plan were made while the block was built, each for a
measured reason that the specification states. No reviewer outside the work
has read them yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - 48 scoreboard entries, so at most 24 draws a pass
     - the first synthesis gave 168,235 cells at 64 entries, and 48 comes
       nearest the planned 50,000
   * - the arbiter issues every staged head whose draw is ready, one per
       core, in the same cycle, not only the oldest
     - with one issue a cycle, a core whose head became ready a cycle late
       left a bubble; each core has its own queue, port and SRAM, so no
       shared resource needs the age order
   * - the first record of a pass issues only after the pass before it is
       parsed and its count check is back
     - stopping the parser at every pass boundary cost several percent of
       throughput, and error 6 must still stop the completion stream at its
       place
   * - twelve beat addresses in each prefetcher, and stream reads paced with
       two records of margin
     - a core could not have a second stream beat in flight, and three
       stream beats granted within five cycles met at the parse buffer
   * - the reorderer prefers completions for the free bank and sends the
       head from its write buffer past the banks
     - the write buffer stalled the intake in 258 of 1,810 window cycles
