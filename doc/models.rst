Models
======

The replay rules of the scheduler are checked at two levels before the RTL is
trusted with them. A Python reference model gives, for any replay list, what
the block must do at its ports. Three Murphi models, checked with Rumur,
explore every order of events at the smallest size at which requests collide:
the messages between the units, the scoreboard pipeline and the reorder
pipeline. This
document says what each model covers, what it found, what had to be decided
to write it, and which test case covers each finding.

Reference model and test cases
------------------------------

The reference model reads a replay list from an L2 image, as the block does,
and gives the dependency set of every tile-job, each core's command stream
for a bin assignment, the completion stream in API order and the replay
error with the point at which the stream stops. It also computes one
reference assignment, by the affinity and least-loaded rule of the
specification (section Tile affinity), with cores and memory that have no
latency. Any other assignment that keeps the rule is as valid, so the
testbench checks only what holds for every assignment.

The test cases in ``tests/cases`` are generated and must not be edited. Each
case holds ``memory.hex``, ``case.txt``, ``records.txt`` and ``draws.txt`` in
the format that the testbench reads. You regenerate all of them, or the named
ones, with::

    python3 model/make_cases.py [--entries E] [NAME ...]

The generator reads the scoreboard's entry count E from the
``SCOREBOARD_ENTRIES`` localparam of the top level, unless ``--entries``
overrides it, and writes it into each ``case.txt``. Every pass size follows
from E: the full-screen passes of ``workload``, ``partial`` and
``backpressure`` hold E/2 draws, the random passes hold up to E/2, and the
oversize pass of ``errors_1`` holds E/2 + 1. The generator is seeded by the
case name, so the files come out the same on every run. The split cases of
the workload are laid out from the seed of ``workload`` and draw only their
splits from their own. It checks the model's parse against the fault that it built in and
prints one line a case. To print the expected streams of a case, run::

    python3 model/trs_model.py tests/cases/NAME [--assignment FILE] [--show SECTIONS]

The section ``budget`` derives, from the L2 latency, the reads that one beat
a cycle keeps outstanding and the job-queue depth that a core needs, as the
specification does (section L2 latency and job queue depth), and fails when
the design holds fewer.

.. list-table:: Test cases (scoreboard entries 48)
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - case
     - passes
     - records
     - stream stops after
     - size (KiB)
     - content
   * - ``workload``
     - 12
     - 6,912
     - 6,912
     - 666
     - 24 tiles, 24 full-screen draws a pass, neighbouring passes on disjoint
       state groups, exactly one fetched beat per tile-job; twelve passes so
       that the steady window keeps eight
   * - ``workload_split_1`` to ``workload_split_3``
     - 12
     - 6,912
     - 6,912
     - 666 each
     - ``workload`` with each bin's command words split over its records
       again, by a seed of each case's own
   * - ``workload_budget``
     - 8
     - 12,288
     - 12,288
     - 1,182
     - the workload of the specification's fetch budget: 24 full-screen
       draws a pass over all 64 tiles, exactly one fetched beat per tile-job
   * - ``idle``
     - 1
     - 1
     - 1
     - 1
     - one record
   * - ``partial``
     - 16
     - 768
     - 768
     - 90
     - two tiles, so affinity keeps two cores busy
   * - ``dependencies``
     - 16
     - 614
     - 614
     - 139
     - random passes of 1 to 24 draws over 16 tiles and 8 state groups,
       culled draws, word counts 1 to 15, draw indices wrapping past 255
   * - ``latency``
     - 8
     - 8
     - 8
     - 4
     - one record a pass, each draw depending on the last
   * - ``backpressure``
     - 4
     - 1,536
     - 1,536
     - 148
     - as ``workload`` on 16 tiles, three times the 512-record window
   * - ``core_reset``
     - 8
     - 419
     - 419
     - 91
     - random passes over 24 tiles
   * - ``ahb_reset``
     - 8
     - 343
     - 343
     - 76
     - random passes over 24 tiles
   * - ``park``
     - 6
     - 422
     - 422
     - 82
     - random passes over 32 tiles
   * - ``registers``
     - 2
     - 8
     - 8
     - 3
     - two small passes
   * - ``retire_registration``
     - 24
     - 56
     - 56
     - 30
     - passes of 9 to 15 draws that all write one group, most of them
       culled, so that retires and registrations meet
   * - ``wrap``
     - 20
     - 39
     - 39
     - 19
     - two chains of one-draw passes at the end of the scoreboard ring, then
       a second lap in which the draw on tag j waits only on the chain draw
       on tag j + 7, for hundreds of cycles
   * - ``errors_1`` to ``errors_6``
     - 2 or 3
     - 24 to 47
     - all records
     - 8 to 13
     - a clean pass, then one fault of the error code in pass 1
   * - ``errors_4_ahead``
     - 1
     - 173
     - 173
     - 24
     - error 4 in the last bin of a pass, parsed while long bins ahead of it,
       one of them core 1's second bin, still stream
   * - ``errors_6_excess``
     - 2
     - 7
     - 7
     - 3
     - draws 0 to 2 in four bins, draw 0 with two records against a
       ``tile_count`` of 1, its second record in bin 1, then a pass of one
       record
   * - ``errors_6_shared``
     - 2
     - 2
     - 2
     - 2
     - two passes that both start at draw index 0, each with draws 0 and 1
       and one bin of a record of each, draw 1 of pass 0 with a
       ``tile_count`` of 2
   * - ``errors_6_shared_pass_0`` to ``errors_6_shared_pass_2``
     - 4
     - 2, 4 or 6
     - all records
     - 3 each
     - four passes of that form, the short draw in pass 0, 1 or 2
   * - ``segment_error``
     - 1
     - 8
     - 8
     - 2
     - one bin of eight records of four command words, so that each segment
       beat serves exactly one record
   * - ``read_gaps``
     - 3
     - 1,152
     - 1,152
     - 77
     - 16 bins of 24 one-word records a pass, so that four records share a
       segment beat, the parser's pace limits the stream reads of eight cores
       and the read channel has room for an early stream beat
   * - ``queue_depth``
     - 1
     - 192
     - 192
     - 14
     - 8 bins of 24 one-word records, all for one core when the other seven
       are parked, so that its job queue, not the pacing, holds its stream
       reads back
   * - ``reorder``
     - 4
     - 384
     - 384
     - 73
     - 96 bins of one record a pass on distinct tiles, so that neighbouring
       records complete on different cores while the testbench holds the head
   * - ``abort_flush``
     - 2
     - 17
     - 17
     - 5
     - nine one-record bins whose draws write one state group, then eight
       records whose draws read it, so that the second pass waits for every
       completion of the first
   * - ``abort_words``
     - 1
     - 2
     - 2
     - 2
     - two one-record bins of one draw, each record of eight command words
   * - ``done_words``
     - 1
     - 1
     - 1
     - 1
     - one record of eight command words

The ``partial`` run replays ``queue_depth`` with one core unparked and then
``read_gaps`` with all eight, and checks the read channel against the read
arbiter's order and the job queue depth of the specification (section
Pipelines, Visibility reader and Segment prefetcher). Once a replay has ended
and the core of every bin is known, the testbench fails every cycle in which
no read was granted while a stream read was surely eligible: at most three
records in the pacing count, no stream grant in the cycle before, and a core
whose bin has stream beats left and whose queue surely has four free entries
of its 20 and four free places of the 12 for jobs that its fetch pointer has
not reached. The ``latency`` run replays ``reorder`` three times with the head
of the order held. In the first, the other cores complete freely, and every
head shown with the stream idle must reach ``cpl_data`` in the head latency of
4 cycles, which needs the intake to take the head first. In the second and
third, the records behind the head complete one at a time, and once the head
has left, each record that was in its bank leaves in the cycle after the one
before it (three cycles after the bypassed head), and so does the record two
after the head, shown with the head, which must be carried through the read
stages. The RTL frozen at 63ea86d has neither the early stream beat, nor the
queue of 20 entries, nor the head-first intake and the carry, so it fails
``partial`` and ``latency`` on these checks until those changes land.

The stream of an error case stops exactly where ``records_before_gap`` says
only if the block takes errors in API order, as described under Decisions.
Error 7 comes from the testbench's L2 model, which answers one chosen read
with SLVERR or DECERR. The case ``segment_error`` has no fault of its own,
and the testbench answers the segment beat of its record 2 with SLVERR.

Testbench runs
--------------

The testbench has eleven runs, each named by its ``+test`` plusarg. Every
run checks the ports throughout: each record on the completion stream in API
order with its fields, each record offered on ``cpl_data`` held there
unchanged until it is taken, each command word against L2, each header
against its dependencies, tile order and the park mask, and the words of a
tile-job one a cycle while its core is ready.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - cases and what the run adds
   * - ``workload``
     - ``workload``: the three throughput figures over the steady window,
       which must be steady, with ``axi_rready`` high and completions at
       0.975 a cycle or more
   * - ``idle``
     - ``idle``: no read with every core parked, before and during a replay,
       then the replay after unparking
   * - ``partial``
     - ``partial`` with cores 2 to 7 parked, then ``queue_depth`` and
       ``read_gaps`` with the read channel checks above
   * - ``dependencies``
     - ``dependencies`` at an L2 latency of 80 cycles with cores of unequal
       speed, then ``wrap``, also with either half of the cores parked
   * - ``latency``
     - ``latency`` with one completion at a time at the head of the order,
       then ``reorder`` three times with the head held
   * - ``backpressure``
     - ``backpressure`` with random ready on every port, L2 stalls, the head
       held past the 512-record window and ``RECORD_COUNT`` read while the
       stream stalls, then ``workload`` with descriptor beats in pairs.
       Then ``abort_flush``, with ``ABORT`` written 1 to 40 cycles after
       ``cpl_ready`` falls under the fifth record and held low until the
       abort has nothing else to wait for, and with the last 3 to 9 records
       of the first pass returned 50 to 200 cycles after ``ABORT``.
       ``RECORD_COUNT`` must equal the records that left. Last, cores that
       complete a tile-job at its header. In ``abort_words`` and
       ``done_words`` a core then holds ``core_cmd_ready`` low, and neither
       ``ABORT`` nor ``DONE`` may end the replay while it owes words, nor a
       ``START`` begin the next. ``dependencies`` is aborted at 24 points
       with cores ready in half the cycles, and no word may be owed when
       the abort ends.
   * - ``core_reset``
     - ``core_reset`` with ``rst_n`` in mid-traffic, ``START`` during and
       right after it, and a park mask written during it, then ``errors_2``
       with ``rst_n`` 0 to 48 cycles after a ``PARK_MASK`` write. Last,
       ``workload`` with ``PARK_MASK`` 0 at an L2 latency of 8 cycles and
       110 resets of 4 to 8 cycles, 0 to 21 cycles after the eighth header,
       each with the ``hclk`` phase moved by 390 ps. ``STATUS``,
       ``PARK_STATUS``, ``ERROR_LOG`` and the counters must read 0 once
       ``CORE_RESET`` has read 0 and 40 ``hclk`` cycles have passed.
   * - ``ahb_reset``
     - ``ahb_reset`` with ``hresetn`` right after ``START`` and in
       mid-traffic
   * - ``errors``
     - ``errors_1`` to ``errors_6``, ``errors_6`` again at an L2 latency of
       8 cycles, ``errors_4_ahead``, ``errors_6_excess`` at 32 and 8 cycles,
       ``errors_6_shared``, and ``errors_6_shared_pass_0`` to
       ``errors_6_shared_pass_2`` at 32 and 8 cycles, each stopped at its
       fault and aborted. ``ERROR_LOG`` must hold the case's code, pass and
       index. ``dependencies`` with
       SLVERR on a stream beat, DECERR on a pass header and SLVERR on a
       segment beat in mid-replay, and ``segment_error`` with SLVERR on
       record 2's segment beat after every record has been parsed, which
       must still issue and return all eight records with their own command
       words but record 2's.
   * - ``park``
     - ``park`` with every core, then halves and single cores, parked
   * - ``registers``
     - every register, ERROR responses and wait states, then ``registers``
       at an L2 latency of 4 cycles with ``START`` while busy, ``ABORT``
       while idle and in mid-replay

Replay message model
--------------------

``model/replay_messages.m`` models the reader, the scoreboard, two cores and
the reorderer as units that exchange records, tile-jobs and completions. The
list is endless and made up as the reader goes: passes of one or two draws on
two tiles, each bin holding one or two records, with three scoreboard entries
and a window of four sequence numbers. A pass may take two of the three
entries, more than the E/2 limit, so that a pass wraps the ring onto the
entries of the pass before it. A message that its receiver does not expect in
its present state is an error.

It checks these properties.

* The completion stream leaves in API order, and no completion overwrites a
  record that has not been returned.
* A tile-job issues only when every earlier tile-job of its tile has issued
  to the same core or has completed.
* A tile-job issues only when every conflicting draw of an earlier pass has
  been parsed to the end and has no outstanding record.
* No entry is taken again while a tile-job of its draw is queued or running,
  no draw retires while one of its tile-jobs is outstanding, and no
  completion reaches an entry without a registered draw or without an
  outstanding record.
* No state is stuck, and from every state the replay can drain.

It leaves out parking, abort, replay errors, segment fetch and read masks. A
core holds two unfinished bins instead of eight, each draw writes one state
group or none, and a completion reaches the reorderer, the scoreboard and the
distributor in one step. The cycle timing of the scoreboard is left to the
pipeline model.

Scoreboard pipeline model
-------------------------

``model/scoreboard_pipeline.m`` takes one rule for one core clock cycle. It
holds every register of the loop that the specification describes (section
Pipelines): the completion intake register, each entry's counters, parsed
flag, wait vector, retire bit and ready bit, the issue queues, and the
reader's ``pass_open``, ``parse`` and ``pass_parsed`` flops. The only bypass
is the one the specification states, which masks the retiring entries out of
a new wait vector. The reader, the descriptor store, the prefetchers and the
cores are free inputs that keep to their interfaces. Three entries take
passes of one or two draws in ring order, so that a registration, a retire
and a pass opening can fall in one cycle on neighbouring entries.

It checks that no ready bit is set while a dependency of its draw is
unretired, that no wait bit stands on an entry without a registered draw,
which is what a stale bit of a freed entry would be, and that no state is
stuck. Every core whose head is ready may issue in the same cycle, as the
arbiter does. It leaves out the ``tile_count`` check and flush, and a draw
has at most two outstanding records.

Reorder pipeline model
----------------------

``model/reorder_pipeline.m`` takes one rule for one core clock cycle of the
completion reorderer. It holds every register of the reorderer's pipeline that
the specification describes (section Pipelines): a transport register for each
of two cores, the intake register, the write buffer, the two banks with the
valid map and its lap markers, the two read stages with the carried record,
the output buffer and the output register. The cores take records in any
order of assignment and complete them in the order they took them, and
``cpl_ready`` is a free input. The intake follows the specification's order of
classes (the head, then the bank that the head read leaves free, then any
completion), with a free choice inside a class for the rotation, and so does
the buffer's choice of its write. The only bypasses are the two that the
specification states: the head goes straight to the output register with no
read in flight, and is carried through the read stages with reads in flight.

The window is four sequence numbers and the write buffer has two entries
instead of four, the smallest sizes at which the buffer fills and a bank holds
records of two laps. The bank read returns its word in the cycle after the
read, as the macro does behind its input registers.

It checks that records leave in order and each once, that a head read finds
the record of its own lap, that a head read never meets a head that waits
unwritten, that a record's lap marker is its lap, that the intake never finds
the write buffer full, and that every record can leave. Cover statements show
that heads are carried behind head reads and ahead of them, that the buffer
and the output buffer fill, and that a bank holds a record of the second lap.
It leaves out the skid registers of the ports, the tag and status fields, and
flush.

Results
-------

``make model`` builds the three verifiers with ``MODEL_THREADS`` threads (8
unless you set it) and runs them. It needs the ``rumur`` package and fails
when a verifier reports an error or runs past ten minutes.

.. list-table:: Model runs (``make model MODEL_THREADS=3``, on the commit that
   adds the reorder pipeline model)
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - model
     - states
     - rules fired
     - time
     - result
   * - replay messages
     - 1,392,591
     - 5,201,136
     - 70 s
     - no error
   * - scoreboard pipeline
     - 948,456
     - 11,112,771
     - 238 s
     - no error
   * - reorder pipeline
     - 18,001
     - 100,774
     - 4 s
     - no error

The message model spends about 10 s on the states and the rest on proving
that every state can drain.

Findings
--------

The pipeline model found one fault while it was written. In its first
version the reader opened a pass on the entries that ``entry_free`` showed
free. A pass of two draws on entries 0 and 1, followed in the next cycle by a
pass of two draws on entries 2 and 0, took entry 0 twice, because the
scoreboard takes a pass's entries in the cycle after ``pass_open`` and
``entry_free`` still shows them free in that cycle. The reader must count the
entries of the ``pass_open`` it sent in the last cycle as taken. With passes
of at most E/2 draws, two passes opened back to back never share an entry,
so the limit alone prevents the fault. No test case can reach it while the
limit holds. The ``workload`` case, with passes of E/2 draws back to back,
comes closest to it.

The reorder pipeline model found no fault in the specified carry of a head
through the read stages. No model found a fault in the rules of the
specification once the decisions below were made.

Decisions
---------

These points were not stated in the specification and had to be fixed to
write the models and the test cases. Each must hold in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - decision
     - reason
   * - The scoreboard counts a parsed record before that record's completion
       can reach it.
     - ``parse_valid`` reaches the scoreboard one cycle after the push to the
       queue, and a tile-job takes longer than that from push to completion.
       A completion that arrived first would find no outstanding record.
   * - The reorderer, the scoreboard and the distributor take a completion
       from the same intake register.
     - The distributor's count of unfinished records decides affinity, and
       the scoreboard's count decides retirement. Both must see completions
       in the same order.
   * - Draws register in ring order, and "not of the open pass" means not of
       the pass of the draw being registered.
     - Every entry of an earlier pass is then registered before a later
       pass compares with it, so no dependency is missed.
   * - A retire frees its entry and clears its own retire bit in the same
       cycle, and the retire bit is a one-cycle pulse.
     - The retire condition still holds in the cycle of the free. A bit set
       again would free the entry a second time a cycle later. The model
       shows that this is harmless only because a pass opened on a freed
       entry takes it two cycles after the free at the earliest.
   * - The ready bit for the next cycle is the entry's registered flag and an
       empty wait vector with the retiring columns masked out.
     - A draw registered in one cycle can first be ready in the next, so its
       first tile-job issues two cycles after its registration at the
       earliest.
   * - A tile-job issues only when every earlier tile-job of its tile has
       issued to the same core or has completed.
     - This is how the models and the testbench state per-tile order across
       passes. Tile affinity keeps it, because a tile leaves its core only
       when its bin there has finished.
   * - A replay error is taken in API order. Every record ahead of the faulty
       header, bin entry or record is parsed and returned, and none behind
       it.
     - The specification stops every visibility-stream read at the first
       error. A header or bin fault that is found while earlier bins of the
       pass before are still being read would cut that pass at a point that
       depends on timing, and no test could state it. The cases
       ``errors_4`` and ``errors_5`` place their fault in the only bin of its
       pass and ``errors_6`` in the last pass, so that they hold under either
       reading. Errors 1 to 3 and the case ``errors_4_ahead``, whose fault
       lies behind bins that still stream, need the rule above.
   * - The error log holds the pass number counted from 0. Its index is 0 for
       errors 1 and 2 in a header, the bin index (bits 7:0) for errors 2 and
       3 in a bin entry, the record's draw field for errors 4 and 5, and the
       global draw index for error 6.
     - The specification says only "the draw or bin index". Each faulty pass
       in the error cases starts at draw index 0 and has its fault in bin 0,
       so errors 1 to 3 give 0 under any reading.
   * - Within a header, error 1 is checked before error 2, and within a
       record, error 4 before error 5. A draw with more or fewer parsed
       records than its ``tile_count`` raises error 6 at the end of its
       pass, after every record of the pass has been parsed, and the log
       holds the first such draw of the pass.
     - The specification checks ``tile_count`` only at the end of a pass. A
       case holds at most one such draw in a pass, so the draw logged does
       not depend on the order in which the block compares them.
   * - Only word 0 bits 63:33 of a header, bits 31:22 of a bin entry and bits
       63:36 of a record are reserved fields. Bits 63:40 of header words 1 to
       3 are ignored.
     - The header table lists no reserved field in words 1 to 3.
   * - Tags start at 0 when a replay starts.
     - The header words carry tags, so the testbench must know the ring's
       start.
   * - A head that goes out past the banks, bypassed or carried, keeps its
       write-buffer entry, marked, and its write turn sets its valid map bit
       to its lap marker without a bank write.
     - Otherwise the bit of the record one lap earlier stands for this
       record one lap later, and the head read of the next lap meets a head
       that still waits unwritten (second reorder fault below).
   * - The intake register's record goes to the lowest slot that was free
       before the cycle's buffer write, and the intake takes a completion
       only when the buffer has room after that write.
     - This is how the specification counts the buffer's room. The write
       buffer is then never full when a record arrives from the intake.
   * - A carried head counts in the output credit as a head read does.
     - The output buffer has room only for the records that the credit
       counts, so a carried head that did not count could overflow it.

Injected faults
---------------

Each model was run once with a fault put in by hand, to show that its checks
fail. None of these changes is kept in the models.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - fault
     - failed check
     - states to the error
     - covered by the run
   * - pipeline: the same-cycle mask is dropped from the registration
     - no wait bit on an entry without a registered draw, after 9 cycles
     - 1,121
     - ``dependencies``, ``retire_registration``
   * - pipeline: the same, with that invariant removed
     - deadlock after 16 cycles
     - 187,978
     - ``dependencies``, ``retire_registration``
   * - messages: the distributor ignores tile affinity
     - a tile-job issued ahead of an earlier tile-job of its tile
     - 14,356
     - ``dependencies`` (repeated tiles across passes)
   * - messages: the window is checked on a bin's first record
     - the completion stream leaves API order
     - 46,565
     - ``backpressure``
   * - messages: a draw retires before its pass is parsed to the end
     - deadlock
     - 14,680
     - ``dependencies`` (culled draws), ``errors_6``
   * - reorder: a carried head goes straight to the output register while
       reads are in flight
     - a record leaves out of order
     - 1,774
     - ``workload``
   * - reorder: a head that went out past the banks does not set its valid
       map bit
     - a head read meets a head that waits unwritten, on the next lap
     - 1,501
     - ``workload``, ``backpressure`` (several laps of the window)
