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
     - runs pass; ``axi_rready`` high in every variant's steady window, but 253.12 of 256 bits a cycle at worst, less the rise of the beats fetched ahead of the records returned (255.67 fetched), so held to the completions (open, 31c8f42)
   * - R2
     - The fetch budget left out descriptors, headers and partly used beats, so full throughput was out of reach.
     - serious
     - One beat per tile-job as fetched, all shares included, with back-to-back segments sharing beats.
     - ``workload`` (all three figures over the same window of each variant)
     - open: 0.9887 tile-jobs and 0.9887 completions a cycle, the worst of the ten workload variants (7909c0d)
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

R20 and R21 were found by running the testbench with the L2 model at fixed
latencies from 1 to 40 cycles, on a copy of the testbench outside the
repository. The interface sets no minimum L2 latency. Each fault was fixed at
its cause in the RTL, and the testbench now replays at short latencies. Their
status column gives ``signoff run --only design,bench`` at commit 4911cfd,
and at 8e68ba1 (the same testbench on the RTL before the fixes). R22 was
found by reading the registration rules against the RTL and its coverage,
and its status gives the same run at 95f9185 and at 55e8574 (the commit
before the fix).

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
   * - R22
     - Registration took each descriptor from the write buffer whenever its pass was registering. A pass opens only after the pass before has handed its last descriptor beat to the write buffer, the new pass starts registering two cycles after ``pass_open``, and its first descriptor is written three cycles after that at the earliest, so no descriptor was ever stored ahead of registration. The store's read side (the read address, the read data to the compare register, the tag from the second read stage) was reached by no run, both descriptor SRAMs were written and never read, and synthesis could drop them, against the two 256x64 descriptor macros of the requirements and the floorplan.
     - serious
     - Every descriptor is written to the store and read back through its two read stages for its registration, reads ahead of writes, and the path from the write buffer is removed. Registration takes one draw a cycle from stored descriptors, and otherwise follows the descriptor fetch with two writes and two reads in every four cycles.
     - coverage of the store's read side; ``workload`` (every pass returns 4 cycles later, once, from the read stages at the first pass; the steady window is unchanged); every bench run
     - passes, steady window 1.0011 tile-jobs, 0.9983 completions, 255.94 bits a cycle at 95f9185 and at 55e8574; every line of the store's read side covered (``--only coverage`` at 95f9185)


Changes after the review
------------------------

These changes to the plan were made while the block was built, each for a
measured reason that the specification states. The last three were reviewed
afterwards (see Review of the fetch and completion changes), and the others
have not been read by a reviewer outside the work.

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
   * - an urgent stream beat goes ahead of every other read, and a stream
       beat goes early when no other read is eligible
     - the parser ran dry while a stream beat waited behind descriptor, bin
       table and header reads (46 window cycles without a beat at 6f22e16)
   * - a job queue of 20 entries, with registered counts
     - a core holds about 14 entries at 32 cycles of latency, so with 16 it
       seldom had four free for its next stream beat (56 window cycles
       without a beat at 69432f7, 1 at 55e8574)
   * - the reorderer takes the head first at the intake and carries it
       through the read stages while reads are in flight
     - the head waited in its transport register or for its bank write and
       read (44 window cycles without a record at acbf507, 37 at 6f22e16,
       8 at 55e8574)


Review of the fetch and completion changes
------------------------------------------

The specification's read arbiter order, the job queue of 20 entries and the
reorderer's head-first intake with the head carried through the read stages
were reviewed by a reviewer who had no part in them. The review read the
requirements, the changed specification and the port behaviour only, not the
RTL. Rows R23 to R32 are faults that the review showed with a failing case,
and R33 to R48 are statements that two engineers could build differently.
Each was held against the RTL. Where the RTL already did what the fix asks,
only the specification was changed. The status column refers to ``signoff
run --only design,bench,coverage,mutants`` on the RTL of commit 95f9185, in
which every bench run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 22 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R23
     - No rule stopped a stream grant when the 16-entry FIFO of stream cores was full. At 100 cycles of L2 latency every core keeps three stream beats in flight (24 in all), and with bins of one or two records stream grants go every two cycles, so the FIFO overflows and beats are steered to the wrong core.
     - serious
     - The specification now states the RTL's rule: a stream beat is granted only while the FIFO has a free entry after the grants already counted, stream grants are at least two cycles apart, and "about 9" is given as a mean only.
     - ``workload``; no run fills the FIFO
     - specification fixed; RTL unchanged (it counts the FIFO entries); a run at 100 cycles of latency is open
   * - R24
     - With bins streamed in rotation, the last bin of a pass in API order can be parsed before an earlier bin's last beats, so a pass marked parsed at its last bin raises error 6 on a valid list or retires a draw that still has records.
     - serious
     - The specification now states the RTL's rule: the reader counts, for each open pass, the bins not yet parsed to their last record, and the pass is parsed when that count of the oldest pass reaches zero. Stream beats arrive in grant order, and bins of two passes interleave.
     - ``workload`` (24-record bins of two passes in rotation), ``errors`` (error 6)
     - specification fixed; RTL unchanged
   * - R25
     - Two heads carried from the write buffer, then a third with only carried records in stages 1 and 2: the bypass rule named only reads, so the third head goes straight to the output register, collides with the first carried record and overtakes the second.
     - serious
     - The bypass now needs no read and no carried record in stage 1 or 2, and output credit, as the RTL does (a carry sets the stage's valid bit).
     - ``workload`` (carries at one record a cycle; the testbench checks the order of every record); no directed case of three heads from the buffer
     - specification fixed; RTL unchanged; directed case open
   * - R26
     - The lap marker of a bypassed or carried record was not fixed in time. Taken at its write turn, the record lies behind the read pointer and gets the next lap, so one lap later the head read returns the bank's stale record.
     - serious
     - The lap marker is fixed at the intake register, where the sequence number is at or ahead of the read pointer, and kept with the record in the write buffer, as the RTL does.
     - ``workload``, ``backpressure`` (many laps of the 512-record window)
     - specification fixed; RTL unchanged
   * - R27
     - Read literally, a record that arrives as the head never "becomes the head" in the intake, so it is written and read through a bank, and reaches ``cpl_data`` 7 to 9 cycles after its port, against the limit of 7.
     - serious
     - The record at the read pointer is taken from the intake register or the write buffer in every cycle in which it waits there unmarked and output credit allows, as the RTL does.
     - ``latency`` (``head_latency_cycles`` 4)
     - specification fixed; RTL unchanged
   * - R28
     - With ``beat_busy`` defined as "the write buffer holds a beat", segment beats of one core granted four cycles apart find the flag still high when the second is steered, and R stalls for a cycle at each.
     - serious
     - The reader steers a core's segment beats at least four cycles apart from its own count, and ``beat_busy`` is defined as the RTL has it, a look-ahead that is high in the three cycles after a beat is taken. The write buffer writes a beat's four words in four consecutive cycles.
     - ``workload`` (``axi_rready`` low in 0 window cycles)
     - specification fixed; RTL unchanged
   * - R29
     - At full load most stream beats go out urgent at a pacing count of 1, with no margin, so a stream beat that returns a cycle later than the one before costs a tile-job, although the specification claimed a margin for a late beat.
     - minor
     - The claim is removed, and the specification states that an urgent beat keeps no margin and that a stream beat returning later than the one before costs the parser a cycle. A copy of the RTL with the urgent flag at a count of 2 (not kept) gave 1.0028 tile-jobs, 0.9968 completions and 256.00 bits a cycle on the steady window, with 15 cycles without a record and none without a beat, so it was not taken.
     - ``workload`` (1 window cycle without a beat)
     - specification fixed; RTL unchanged; open at a varying latency
   * - R30
     - After an L2 stall that returns about 9 stream beats back to back, every beat beyond the two that the parse buffer holds waits about three cycles at the port, and ``axi_rready`` stays low for about 20 cycles, where the specification and the port behaviour said a cycle or a few.
     - minor
     - The specification and the port behaviour now give the bound (about three cycles for each stream beat beyond the first two, about 20 cycles at 32 cycles of latency, at most about 40 with the 16 stream reads that the FIFO allows) and state why no deadlock follows.
     - ``backpressure``; no directed case that returns all stream beats first after a stall
     - specification fixed; directed case open
   * - R31
     - The job queue holds an entry over two L2 round trips, so 20 entries keep full throughput up to about 40 to 48 cycles of latency, not up to the 62 cycles that the 64 reads allow.
     - minor
     - The specification gives the hold time as 112 + 2(L - 32) cycles, the limit of about 40 to 48 cycles, and the fall above it, as estimates, and says that the 64 reads bound the AR side only.
     - none (no run at 40 to 62 cycles)
     - specification fixed; the figures are estimates
   * - R32
     - The area, utilization, cell count and power tables predate the larger queue, about 5,000 to 6,000 more cells.
     - minor
     - Synthesis was run on the changed RTL, and the cell count is given in the specification's unit notes. Utilization and power were not measured again.
     - ``make synth``, ``signoff run --only size`` and ``make place`` with ``make check-floorplan`` on the RTL of 95f9185
     - 167,720 cells, 11.8% above the limit and within the size bar (was 159,982); 54.5% of the L placed (was 52.91%); power open
   * - R33
     - The paced threshold could be read as a count of 2 or as the last beat's records less two, and after a beat of one record the second reading allows no paced grant.
     - minor
     - The flags are given as numbers: paced at 0 or at most the last beat's records less 2, urgent at most 1, early at most 3, each clear in the cycle after a stream grant. After a beat of one or two records a stream beat waits for a count of 0 and can cost the parser a cycle, which the specification now says.
     - ``workload``, ``partial``
     - specification fixed; RTL unchanged
   * - R34
     - The spacing of descriptor reads was not given, and back-to-back descriptor beats stall R behind a buffer said to drain in two cycles.
     - minor
     - Descriptor reads are spaced as segment reads (at least four cycles, and three other grants or eight cycles), and the buffer drains in at most four cycles with its writes alternating with registration reads. A second descriptor beat right behind the first waits, which the specification now says.
     - ``workload``, ``dependencies``
     - specification fixed; RTL unchanged
   * - R35
     - "After three other grants" did not say whether other grants are any reads or segment reads only.
     - minor
     - Any reads: three reads of any kind since the core's last segment grant, or eight cycles, and never less than four cycles.
     - ``workload``
     - specification fixed
   * - R36
     - "The core granted sits out that cycle as well" was redundant or meant a second cycle.
     - minor
     - A core granted a stream beat is not ready in the next cycle, the same cycle in which no stream beat is granted at all. It can be granted again two cycles after its grant.
     - ``workload``
     - specification fixed
   * - R37
     - "No list read is in flight" did not say whether descriptor reads count.
     - minor
     - Only header and bin table reads count.
     - ``workload``
     - specification fixed
   * - R38
     - A bin's last stream beat needs four free entries or only its own records.
     - minor
     - Four, and it reserves only its own records.
     - ``workload``, ``dependencies`` (bins of 1 to 24 records)
     - specification fixed
   * - R39
     - Whether a bin start costs a parser cycle was not stated.
     - minor
     - The bin start has its own register beside the parse output, and the first record of a bin is parsed only after its bin start has been sent.
     - ``workload``
     - specification fixed
   * - R40
     - The timing of ``beat_busy`` and what "a beat waits" means were open.
     - minor
     - As R28.
     - ``workload``
     - specification fixed
   * - R41
     - Where the stream and segment FIFOs pop was not stated. Popping after the skid buffer would let the 64-entry segment FIFO overflow.
     - minor
     - Both pop when their beat leaves the port register, where a read stops counting as outstanding.
     - ``workload``, ``backpressure``
     - specification fixed; RTL unchanged
   * - R42
     - After a replay error, it was not said what happens to stream beats of bins behind the fault, and error 7 on a stream beat could give the next beat's records the faulty beat's numbers.
     - minor
     - The rule that a fault stops the replay at its place in API order stands, and beats of bins behind the fault are dropped. Error 7 is now stated as taken when its beat leaves the port register: the parser stops there, and the completion stream returns the records up to the first one not parsed.
     - ``errors`` (every error code)
     - specification fixed; the numbering of a later beat of the faulty bin is not read again, open
   * - R43
     - A stream beat waiting at the skid head for a full parse buffer when ``ABORT`` is taken would never move, and the abort would not end.
     - serious
     - While the block aborts, the beat at the head of the skid buffer is dropped in the cycle it is offered, as the RTL does.
     - ``registers`` (``ABORT`` in mid-replay)
     - specification fixed; RTL unchanged
   * - R44
     - The place in API order and the pass to log for error 7 on a segment beat were not defined.
     - minor
     - Error 7 is logged with the pass being parsed and index 0, and has no place in API order, as R42.
     - ``errors`` (error 7)
     - specification fixed
   * - R45
     - "A record register" of the carry could be one register for both stages, so two carries in a row lose a record.
     - serious
     - One record register in each stage, as the RTL has.
     - ``workload``
     - specification fixed; RTL unchanged
   * - R46
     - When the valid map bit of a written record shows was not clear.
     - minor
     - The bit is set in the cycle after the write turn and shows two cycles after the record leaves the buffer. A record that becomes the head in between waits one cycle.
     - ``workload`` (8 window cycles without a record)
     - specification fixed; RTL unchanged
   * - R47
     - Whether a bypass needs output credit was not stated.
     - minor
     - It does, and a head that cannot be taken for lack of credit is taken in a later cycle (R27).
     - ``backpressure`` (``cpl_ready`` held low)
     - specification fixed; RTL unchanged
   * - R48
     - The order of the reorderer's write buffer was not stated.
     - minor
     - It is not a FIFO: it writes, in rotation, the first entry whose write may go (a marked entry, any entry when the head read does not hold the turn, or an entry for the free bank).
     - ``workload``
     - specification fixed; RTL unchanged
   * - R49
     - Error 7 on the segment beat of record 2 of an 8-record bin, with every record parsed before any segment beat returned: the faulty beat never reached its core, whose ring write position fell a beat behind, so records 3 to 6 carried the next record's command words and record 7 never issued.
     - serious
     - A faulty segment beat goes to its core's write buffer with the spacing of any other beat, into the ring words reserved for it. Only the tile-jobs whose words lie in that beat carry its data.
     - ``errors`` (case ``segment_error``: every record's command words against L2, all 8 records returned)
     - run passes (ffb3234); it fails on the RTL of 6c3362c
   * - R50
     - Pass 0 with draws d0 to d2 in four bins, d0 with ``tile_count`` 1 and two records: the excess record raised error 6 in the cycle it was parsed, so the parser stopped in the middle of the pass and record 6, in the last bin, never issued.
     - serious
     - Each scoreboard entry notes a record beyond its count and reports it with the pass end, where a short count is found, so error 6 always comes after the whole pass is parsed and returned.
     - ``errors`` (case ``errors_6_excess``: all 7 records of the pass returned, then the stream stops)
     - run passes (ffb3234); it fails on the RTL of 6c3362c
   * - R51
     - ``ABORT`` while ``cpl_ready`` holds a record on ``cpl_data``: once every tile-job had completed and every read returned, the flush cleared the output register and ``cpl_valid`` fell without a transfer. With ``cpl_ready`` high, a flush at the edge of the last record's transfer dropped its release pulse, and ``RECORD_COUNT`` stayed one short (3 of 8 such aborts).
     - serious
     - Once the abort waits only for the completion stream, the reorderer starts no further record toward ``cpl_data`` (its credit is withdrawn), and the flush waits until the records on their way and the one on offer have been taken.
     - ``backpressure`` (case ``abort_flush``: ``ABORT`` 1 to 40 cycles into a hold of ``cpl_ready``, completions returned 50 to 200 cycles after ``ABORT``; every run checks that an offered record stays until taken)
     - run passes (ffb3234); it fails on the RTL of 6c3362c
   * - R52
     - A core that completes a tile-job after its header and then holds ``core_cmd_ready`` low: ``ABORT``, or ``DONE`` followed by ``START``, flushed its slice with 7 of 8 command words unsent, and the next replay's header reached that core as one of its words.
     - serious
     - Each prefetcher registers ``slice_sending`` while words of an issued tile-job are in its read stages, output buffer or port register. The abort's flush and the end of the replay wait until it is low on every core.
     - ``backpressure`` (cases ``abort_words`` and ``done_words``, and aborts at random cycles with cores that complete at the header)
     - run passes (ffb3234); it fails on the RTL of 6c3362c
   * - R53
     - ``PARK_MASK`` 0, tile-jobs issuing in most cycles, ``rst_n`` low for 4 to 8 ``clk`` cycles at random: the reset dropped a snapshot request that the register file, seeing the reset late, still acknowledged. The core side took that acknowledge for its first snapshot after the reset and dropped it uncaptured, so ``STATUS`` kept reading BUSY and the counters their old values (2 to 5 of 48 resets).
     - serious
     - The core reset no longer drops the snapshot request. It is held until its own acknowledge, so no acknowledge is stale and the held registers never reload while the register file captures them. Only ``hresetn`` drops it.
     - ``core_reset`` (110 resets of 4 to 8 cycles with ``PARK_MASK`` 0, 0 to 21 cycles after a header, the ``hclk`` phase moved each time)
     - run passes (ffb3234); it fails on the RTL of 6c3362c
   * - R54
     - An AXI error taken while a faulty header or bin entry waits for the bins ahead of it: the reader logs error 7 and the parse error is never logged (``error_code_next`` gives a waiting faulty record priority, then the response error; header and bin entry errors need the parser running).
     - minor
     - Not mended. The specification states the behaviour: a waiting faulty record's error is logged, a waiting header or bin entry fault is not, and error 7 is.
     - found by reading the RTL; no run
     - open
   * - R55
     - Passes 0 and 1 both at ``first_draw`` 0, each with draws 0 and 1 in one bin, draw 1 of pass 0 with a ``tile_count`` of 2 and one record: error 6's pass was found by matching the draw index against the pass tables after the head had moved on, so ``ERROR_LOG`` read 0x00010106 (pass 1) instead of 0x00000106. With four such passes, a short draw in pass 0, 1 or 2 was logged with the pass after it.
     - minor
     - The reader keeps the pass number at the pass end (``head_done``) that starts the count check and logs error 6 with it. The descriptor store stays right in that case, since registration reads go ahead of writes in order.
     - ``errors`` (cases ``errors_6_shared`` and ``errors_6_shared_pass_0`` to ``errors_6_shared_pass_2``, at L2 latencies of 32 and 8 cycles: ``ERROR_LOG`` names the short pass)
     - run passes (3384c75); it fails on 1491e0d
   * - R56
     - After a short core reset with a snapshot handshake open, the first clean snapshot arrives 14 to 15 ``hclk`` cycles after ``CORE_RESET`` reads 0, against the interface's 16.
     - minor
     - None needed within the interface's bound; the margin is one to two cycles.
     - ``core_reset`` reads the registers 40 ``hclk`` cycles after ``CORE_RESET`` reads 0, so it does not measure the margin
     - open (margin only)
   * - R57
     - The command handshake of the crossing may have the race of R53 in the other direction, after a short ``hresetn`` alone while a ``CONTROL`` write crosses.
     - unknown
     - Not examined beyond reading; no change.
     - no run (``ahb_reset`` does not sweep short resets across the handshake)
     - open
