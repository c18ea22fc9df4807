Tile replay scheduler specification
===================================

The tile replay scheduler takes the replay list that the binning pass leaves
in L2 and feeds it to the GPU's eight rasterizing cores. It fetches pass
headers, draw descriptors, visibility streams and command segments over one
256-bit AXI4 read master, hands each bin to a core, stages that core's command
words in its own SRAM, holds back every tile-job whose draw depends on an
unretired draw, and returns the cores' completion records to the command
processor in API order.

The block is ``tile_replay_scheduler``: one flat block in ASAP7 at 800 MHz
(1.25 ns at SS, 0.63 V, 100 C), with twelve ``fakeram_256x64`` macros. The
port and register behaviour that you see from outside is specified in the
interface document. This document gives the data formats,
the rules that the block keeps, the units and their pipelines, the memories,
clocks and resets, scan, the floorplan and the budgets derived from them.

Terms
-----

=================  ==========================================================
term               meaning
=================  ==========================================================
pass               a run of consecutive draws with no cross-tile dependency
                   among them, at most ``SCOREBOARD_ENTRIES``/2 draws
bin                one screen tile of a pass, with its visibility stream
tile-job           one record of a bin's visibility stream: one draw's
                   command segment on one tile
API order          the order of records in the replay list: pass by pass, bin
                   by bin, record by record
sequence number    a record's position in API order, modulo 512 (9 bits)
state group        one of 32 groups of GPU state
dependency         draw B depends on an older in-flight draw A of an earlier
                   pass when B reads what A writes, B writes what A writes,
                   or B writes what A reads
retire             a draw retires when its pass has been parsed to the end
                   and every record parsed for it has completed
tag                the index of a draw's scoreboard entry (7 bits)
=================  ==========================================================

``SCOREBOARD_ENTRIES`` (E) is a parameter from 48 to 96. Tags are 7 bits wide
for every E, so that the port formats do not change with it.

The replay list
---------------

The replay list is a chain of passes in L2. All addresses are 40-bit byte
addresses. Every structure starts on a 32-byte beat boundary, and every read
that the block issues is a single 256-bit beat (``axi_arlen`` = 0,
``axi_arsize`` = 5, ``axi_arburst`` = INCR). Words are little-endian: bits
63:0 of a beat are the word at the lowest address.

Pass header
~~~~~~~~~~~

The ``LIST_BASE`` register points at the first pass header. The first beat of
a header holds four 64-bit words.

=====  =======  ============================================================
word   bits     field
=====  =======  ============================================================
0      7:0      ``first_draw``: global index of the pass's first draw
0      15:8     ``draw_count``: draws in the pass, 1 to E/2
0      31:16    ``bin_count``: bins in the pass, 1 to 65,535
0      32       ``last``: no pass follows this one
0      63:33    must be zero
1      39:0     ``descriptor_base``: address of the pass's descriptor table
2      39:0     ``segment_base``: address of command word 0 of the pass
3      39:0     ``next_pass``: address of the next pass header (ignored when
                ``last`` is set)
=====  =======  ============================================================

Passes need not take consecutive draw indices, and ``next_pass`` may point
anywhere in L2.

The bin table follows the header in the next beats, four 64-bit bin entries a
beat, in API order. Bin entries after ``bin_count`` in the last beat of the
bin table are ignored.

=======  ==================================================================
bits     field
=======  ==================================================================
15:0     ``tile``: screen tile index
21:16    ``record_count``: records in the bin's stream, 1 to ``draw_count``
31:22    must be zero
63:32    ``stream_offset``: beat offset of the visibility stream from the
         pass header's address
=======  ==================================================================

The tile index and record count stand in the header, not at the head of the
stream, so that the block can choose the bin's core and reserve its queue
entries and sequence numbers before it reads any of the stream.

Draw descriptors
~~~~~~~~~~~~~~~~

Descriptor ``i`` of a pass (the draw with global index ``first_draw + i``,
modulo 256) lies at ``descriptor_base + 16 * i``, two to a beat. Word 0 is the
low half and word 1 the high half. The second descriptor of a beat beyond
``draw_count`` is ignored.

=====  =======  =========================================================
word   bits     field
=====  =======  =========================================================
0      31:0     ``read_mask``: state groups that the draw reads
0      63:32    ``write_mask``: state groups that the draw writes
1      11:0     ``tile_count``: records that the pass holds for this draw
1      63:12    passed to nobody; the block stores but does not read them
=====  =======  =========================================================

Visibility streams and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin's visibility stream is ``record_count`` 64-bit records, four to a beat,
starting on a beat boundary. Words after the last record in the last beat are
ignored.

=======  ================================================================
bits     field
=======  ================================================================
7:0      ``draw``: global draw index, inside
         ``[first_draw, first_draw + draw_count)`` modulo 256
11:8     ``word_count``: command words in the segment, 1 to 15
35:12    ``word_offset``: first command word, in 64-bit words from
         ``segment_base``
63:36    must be zero
=======  ================================================================

Command words are 64 bits. A segment's words are consecutive in L2. The
binning pass lays the segments of one bin back to back in draw order, so
neighbouring records share beats.

API order and sequence numbers
------------------------------

Sequence numbers are given in API order, modulo 512. Because each bin's record
count is in the pass header, the reader allocates a whole bin's range of
sequence numbers when it assigns the bin, in bin order, and streams several
bins at once: record ``k`` of a bin whose range starts at ``s`` gets
``s + k``. The window is 512 records: a bin is assigned only when its last
sequence number lies less than 512 after the oldest record that has not left
on the completion stream.

Dependency and retire rules
---------------------------

The scoreboard holds one entry for every in-flight draw. A pass opens only
when the E/2 or fewer entries that it will take are free. Entries are
allocated in ring order: pass P takes tags ``t, t+1, ... t+draw_count-1``
(modulo E), and the next pass starts at ``t+draw_count``.

Each draw is registered once its descriptor is in the descriptor store. Its
wait vector gets bit ``j`` when entry ``j`` holds a registered draw of an
earlier pass that the new draw depends on. Draws of the same pass never wait
on each other. A registration in the same cycle as a retire masks the retiring
entries out of the new wait vector.

The parser increments a draw's outstanding-records counter for every record
it parses, and a completion decrements it. The reader counts, for each open
pass, the bins whose records are not all parsed, loaded from ``bin_count``
and decremented when a bin's last record is parsed. When that count of the
oldest open pass reaches zero, the pass is parsed to its end, and the
reader marks every draw of the pass as parsed. Bins are streamed in rotation,
so the last bin in API order is not always the last one parsed. An entry retires in the
first cycle in which it is parsed, registered and has no outstanding records.
Retiring clears its column in every wait vector and frees the entry. A draw
with no records retires as soon as its pass is parsed.

The descriptor's ``tile_count`` is only checked: at the end of a pass, a draw
whose parsed record count differs from it is a replay error.

A tile-job may issue when its draw's entry is registered and has an empty
wait vector, its command words are staged in its core's SRAM, and its core's
command port has space.

Tile affinity
-------------

Inside a bin a core executes tile-jobs in stream order. Each core executes
and completes its tile-jobs in the order it received them. A bin goes to the
core that still holds an unfinished bin of the same tile. Otherwise it goes to
the core with the fewest unfinished records among the unparked cores with
room for another bin, ties to the lowest index.
A bin is unfinished from its assignment until its last record
completes. So a tile's passes run in order on one core, and a pass needs no
scoreboard among its own draws.

Each core holds at most 8 unfinished bins, those being streamed included.
A bin
whose tile is held by a core that cannot take it (eight unfinished bins, or
parked) waits, and so does the reader behind it.

Reservation rules
-----------------

The reader reserves everything a read will need before it issues the read.

=====================  ==================================================
read                   reserved before the AR
=====================  ==================================================
pass header beat       room for one beat in the header buffer
bin table beat         room for four bin entries in the bin buffer
descriptor beat        nothing: the descriptor write buffer drains in at
                       most four cycles, its two writes alternating with
                       registration reads, and descriptor reads are at
                       least four cycles apart
visibility stream      four entries of the bin's core's job queue (fewer
beat                   for the last beat of a bin)
segment beat           four free words in the core's ring
=====================  ==================================================

Sequence numbers are reserved for a whole bin when it is assigned. Only
visibility-stream reads and new passes wait for space. Segment and descriptor
reads for records already parsed always go out, so the oldest record can
always finish. The oldest open pass depends on nothing in flight, and all of
its tile-jobs sit ahead of later passes in every core's queue, so the replay
cannot deadlock.

Replay errors
-------------

The parser checks every pass header and record. These are replay errors:

=====  ================================================================
code   error
=====  ================================================================
1      ``draw_count`` is 0 or above E/2 (oversize pass)
2      ``bin_count`` is 0, or a reserved field of a header or bin is not 0
3      a bin's ``record_count`` is 0 or above ``draw_count``
4      a record's draw index lies outside the pass
5      a record's ``word_count`` is 0 or a reserved field is not 0
6      a draw's parsed record count differs from its ``tile_count``
7      an AXI read returned SLVERR or DECERR
=====  ================================================================

Errors are taken in API order. On the first replay error the block logs the
code, the pass number (counted from 0 at ``START``) and an index, and stops at
the fault's place in API order: every record before the faulty header, bin
entry or record is still read, parsed, issued, completed and returned, and no
record after it is returned. So the reader finishes the streams of the bins
ahead of a faulty bin or record. Once the error is taken, it reads no pass,
bin table or stream beyond the fault. Reads issued while the error waited may
lie beyond it.
The pass being parsed is marked parsed as it stands, so that every draw
retires once its parsed records complete. Records behind the fault that were
already parsed (from bins streamed in rotation) still run on their cores, and
their completion records stay in the reorderer until software writes
``ABORT`` or resets the core domain.

Error 6 is found two cycles after a pass has been parsed to its end, while
records of the next pass may already be parsed. The first record of each
pass therefore does not issue until five cycles after the pass before it has
been parsed, and after error 6 it never issues, so the completion stream
stops ahead of it. All other errors wait for that check, so that error 6 of
a pass is taken before any error of the passes after it. A pass is marked
parsed only once the check of the pass before it has ended, so each pass
gets its own check even when all of its records were parsed before the pass
ahead of it ended, as happens at a short L2 latency.

Error 7 has no place in API order, because a descriptor or segment beat
serves many records and a stream beat's records are not yet numbered. It is
taken in the cycle in which its beat leaves the port register, and logged
with the pass being parsed, or the next pass when every pass read so far has
been parsed, and index 0. The parser stops there: every record
parsed before it is still issued and completed, no record is parsed after
it, and the completion stream returns the records up to the first one that
was not parsed. Records of bins streamed in rotation that were parsed beyond
that point stay in the reorderer until ``ABORT`` or a reset of the core
domain, as after the other errors. The data of a faulty header, bin table,
descriptor or stream beat is dropped. A faulty segment beat is written to its
core's ring like any other, in the four words that the core reserved before
the read, so that the core's later beats keep their places. The tile-jobs
whose command words lie in that beat are sent with the words as they
returned.

=====  ============================================================
code   index logged
=====  ============================================================
1, 2   0 for a header fault, the bin's index (bits 7:0) for a bin
       entry fault
3      the bin's index (bits 7:0)
4, 5   the record's ``draw`` field
6      the draw's global index (with several draws in error, the first
       of them in the pass)
7      0
=====  ============================================================

Error 1 is checked before error 2 in a header, error 2 before error 3 in a
bin entry, and error 4 before error 5 in a record. When an AXI error is taken
while a faulty record waits for the bins ahead of it, the record's error is
logged and the parser stops at the AXI error. A faulty header or bin entry
that waits in the same way is not logged, and error 7 is. Bits 63:40 of
header words 1 to 3 are ignored. A record beyond its draw's ``tile_count`` is
parsed and returned like any other. Error 6 is raised at the end of the pass
for a draw with records beyond its ``tile_count`` as for a draw short of it,
and the index logged is that of the first such draw in the pass. Tags start
at 0 at every ``START``.

Units
-----

The first estimate of each unit left out the storage that it holds in flops:
the job queue, write buffer and output buffer of every slice, the 165 flops of
every scoreboard entry and the distributor's unfinished-bin records. Run p1
synthesized the whole RTL at 64 entries and counted each cell into the unit
whose flops its fan-out reaches first. At 48 entries, the least that the range
allows, synthesis gives about 160,000 cells, of which about 145,000 are
neither buffers nor ties. The planned size is therefore 150,000 cells, which
is the specification's cell limit. Nothing is added or removed to move the
count.

The changes to the reader's stream order, the job queue of 20 entries, the
reorderer's head carry and the descriptor store read raise the count. Synthesis
of commit 95f9185 (``make synth``) gives 167,720 cells, of which 151,097 are
neither buffers nor ties, against 159,982 at the frozen RTL, so the block is
11.8% above the cell limit and within the sign-off size bar of 1.5 times it.
All twelve SRAMs remain. Placed on the frozen outline (``make place``), the
same RTL fills 54.5% of the L, against 52.91% at RTL freeze, within the
floorplan check's two points of the 53% target. The split by unit and power
were not measured again.

============================  ===================================  =========  ==========
unit                          module                               estimate   run p1
============================  ===================================  =========  ==========
register file                 ``register_file``                    2,000      1,090
clock crossing                ``register_crossing``                500        1,293
visibility reader             ``visibility_reader``                4,500      23,085
tile distributor              ``tile_distributor``                 1,200      9,826
segment prefetcher (x8)       ``segment_prefetcher``               8 x 1,900  76,330
draw scoreboard (64 entries)  ``draw_scoreboard``                  23,000     43,272
issue arbiter                 ``issue_arbiter``                    1,500      1,528
completion reorderer          ``completion_reorderer``             4,000      9,304
============================  ===================================  =========  ==========

Wrappers: ``sram_256x64`` (the macro, with address, enables and write data
registered inside the wrapper), ``clock_gate`` (the kit's ICG, test enable on
``scan_en``), ``synchronizer`` (two flops) and ``reset_synchronizer``.

Instance names in the top: ``u_register_file``, ``u_crossing``, ``u_reader``,
``u_distributor``, ``g_core[c].u_prefetch`` (c = 0 to 7), ``u_scoreboard``,
``u_arbiter`` and ``u_reorderer``. Macros: ``g_core[c].u_prefetch.u_sram``,
``u_scoreboard.u_desc_low`` and ``u_desc_high``, ``u_reorderer.u_bank0`` and
``u_bank1``; the macro inside each wrapper is ``u_macro``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every signal between units leaves a flop in its source unit unless the table
says otherwise. ``c`` indexes cores. The reader drives one shared R data bus
(``r_data``, the registered beat) to every consumer, with a valid per
consumer.

Reader to scoreboard:

=====================  =====  ===============================================
signal                 width  meaning
=====================  =====  ===============================================
``pass_open``          1      a pass is opened; its fields below are valid
``pass_first_draw``    8      global index of the pass's first draw
``pass_draw_count``    6      draws in the pass (1 to 48)
``pass_tag_base``      7      first tag of the pass
``desc_valid``         1      ``r_data`` holds a descriptor beat
``desc_draw``          8      global index of the beat's first descriptor
``desc_pair``          1      the beat's second descriptor is of the pass
``parse_valid``        1      a record was parsed
``parse_tag``          7      its draw's tag
``pass_parsed``        1      the open pass has been parsed to its end
``flush``              1      clear every entry (abort or reset)
=====================  =====  ===============================================

Scoreboard to reader and arbiter:

=====================  =====  ===============================================
signal                 width  meaning
=====================  =====  ===============================================
``entry_free``         E      entry holds no draw
``entry_ready``        E      entry is registered with an empty wait vector
``registered_passes``  1      every opened pass is fully registered
``count_error``        1      a draw's parsed records differ from its
                              ``tile_count`` (error 6)
``count_error_draw``   8      that draw's global index
=====================  =====  ===============================================

The scoreboard keeps, for each entry, the draw index, the read and write
masks, the wait vector, the outstanding-records counter (parsed less
completed) and the unparsed counter (``tile_count`` less parsed, loaded at
registration from the high descriptor half). An entry notes a parse while
its unparsed count is zero. When its pass is parsed, an entry that noted one,
or whose unparsed count is above zero, raises ``count_error``.

Reader and distributor to prefetcher ``c``:

=====================  =====  ===============================================
signal                 width  meaning
=====================  =====  ===============================================
``bin_start[c]``       1      a new bin starts for this core
``bin_tile``           16     its tile
``bin_segment_base``   37     the pass's ``segment_base`` in 64-bit words
``job_push[c]``        1      one record for this core
``job_seq``            9      its sequence number
``job_tag``            7      its tag
``job_draw``           8      its draw index
``job_word_count``     4      its command word count
``job_word_offset``    24     its ``word_offset``
``seg_beat[c]``        1      ``r_data`` holds a segment beat for this core
``seg_grant[c]``       1      the segment request was taken; a registered
                              pulse in the cycle after the reader saw it
``issue_hold``         1      the record numbered ``issue_hold_seq`` must
                              not issue yet
``issue_hold_seq``     9      the sequence number of the first record of the
                              pass that waits for the count check
``flush``              1      clear the slice
=====================  =====  ===============================================

Prefetcher ``c`` to reader, distributor and arbiter:

=====================  =====  ===============================================
signal                 width  meaning
=====================  =====  ===============================================
``seg_request[c]``     1      a segment beat is wanted, ring words reserved;
                              held until the grant, then updated a cycle later
``seg_address[c]``     35     its beat address (address bits 39:5)
``queue_free[c]``      5      free job-queue entries (0 to 20), and no more
                              than the free places for beat addresses (0 to
                              12); the reader
                              subtracts what it has reserved and not pushed,
                              and counts a push out of its reservation one
                              cycle late to match this register
``beat_busy[c]``       1      a beat steered in the next cycle would find
                              the write buffer still writing: high in the
                              three cycles after a beat is taken
``head_valid[c]``      1      the head job is staged and the port has space
``head_tag[c]``        7      its tag
``slice_idle[c]``      1      queue empty, nothing staged, requested or sent
``slice_sending[c]``   1      words of an issued tile-job are in the read
                              stages, the output buffer or the port register
=====================  =====  ===============================================

Arbiter to prefetchers: ``issue[c]``, for any number of cores in a cycle.
The arbiter also takes ``entry_ready`` from the scoreboard, and gives
``issue_count`` (4), the number of tile-jobs issued in the cycle, to the
reader and the crossing.

Reorderer to scoreboard and distributor: ``cpl_valid``, ``cpl_tag`` (7) and
``cpl_core`` (3), one completion a cycle from the intake register.

Reorderer to reader: ``record_released`` (a record left on the completion
stream this cycle). The
reader keeps the count of allocated sequence numbers not yet released, which
must stay at or below 512.

Reader and reorderer during an abort: ``stream_hold`` (the abort waits only
for the completion stream, so no record may start toward ``cpl_data``) and
``stream_idle`` (held, with no record on offer or on its way to
``cpl_data``).

Distributor: takes each bin entry (``tile``, ``record_count``) from the
reader with ``bin_offer``, ``cpl_valid`` and ``cpl_core`` from the
reorderer, the park mask from the crossing, and ``slice_idle`` and the
reader's ``core_reads_pending[7:0]``. It returns ``bin_accept`` and
``bin_core`` (3), and gives ``core_parked[7:0]`` (parked and drained) and
``core_clock_enable[7:0]``.

Crossing, core side: ``cmd_start`` and ``cmd_abort`` (one-cycle pulses),
``list_base`` (35 bits, address bits 39:5) and ``park_mask`` (8, held). The
core side sends back a status snapshot whenever it changes: replay state,
error code, pass number and index, ``core_parked``, and the job, record and
pass counters.

Pipelines
~~~~~~~~~

**Visibility reader.** One AR a cycle from a registered arbiter over four
kinds of read, each on its own ID: pass headers and bin table beats (ID 0),
descriptors (ID 1), visibility streams (ID 2) and segment beats (ID 3). L2
returns the beats of one ID in order, so a FIFO of core numbers for the stream
and segment IDs steers each beat. Stream beats arrive in the order of their
grants, so the bins of one pass, and of two passes, interleave. Up to 64
beats are in flight (see L2 latency and job queue depth). Each FIFO pops when
its beat leaves the port register, where a read stops counting as
outstanding. The segment FIFO has 64 entries, one for every read that can be
outstanding. The stream FIFO has 16, and a stream beat is granted only while
it has a free entry after the grants already counted.

A read is eligible once the space that its beat needs is reserved (see
Reservation rules) and its own ordering rule lets it go. A core is ready to
stream when it has a bin with stream beats left, the bin's pass is
registered, and its job queue has four free entries beyond those already
reserved. The last beat of a bin also needs four, and reserves only its own
records. A core granted a stream beat is not ready in the next cycle, because
its bin state and reservation change with the grant.

Three flags of the pacing count (below) order the stream beats. Each compares
the count as it will stand in the next cycle without a new grant, is
registered, and is clear in the cycle after a stream grant:

=======  ==============================================================
flag     set when the pacing count is
=======  ==============================================================
paced    0, or at most the record count of the last stream beat less 2
urgent   at most 1
early    at most 3
=======  ==============================================================

The arbiter grants the first eligible read in this order:

=====  ====================  ================================================
order  read                  eligible when
=====  ====================  ================================================
1      urgent stream beat    a paced or early stream beat is eligible and
                             the urgent flag is set
2      descriptor beat       the open pass has descriptor beats left and
                             their spacing has passed
3      bin table beat        bin entries of the pass are left, the bin buffer
                             is empty and no header or bin table read is in
                             flight (descriptor reads do not count)
4      pass header           no header is held, the last pass has not been
                             read and no header or bin table read is in
                             flight
5      segment beat          a core's segment request has passed its spacing,
                             in rotation over the cores
6      paced stream beat     a core is ready to stream and the paced flag is
                             set
7      early stream beat     a core is ready to stream, the early flag is set
                             and no read of rows 2 to 5 is eligible
=====  ====================  ================================================

Stream beats go to the ready cores in rotation. The channel therefore stays
idle only when no read is eligible at all (no list read, no segment request
past its spacing, and no core ready to stream or a pacing count above three
records), when 64 reads are outstanding, or when ``axi_arready`` has held both
the AR register and its spare. Every grant comes from registered flags and
counters (the candidate bits, the pacing flags and the spacing counters)
through the priority above, so ``axi_arready`` and the R channel reach none of
it.

An urgent stream beat goes ahead of descriptor, bin table and header reads
because a stream beat granted a cycle late leaves the parser a cycle without
a record, which is a tile-job lost at one tile-job a cycle, while those reads
only wait a cycle. Segment beats go ahead of paced stream beats, so that the
records already parsed get their command words first.

Segment reads rotate over the cores. A core's segment request has passed its
spacing at least four cycles after the core's last segment grant, once three
reads of any kind have been granted since that grant or eight cycles have
passed. Descriptor reads are spaced by the same rule from the last descriptor
grant. The rotation does not serve the oldest bin first: every core's SRAM is
about three quarters busy, so a core whose requests wait behind an older bin
on another core loses SRAM cycles that it cannot make up later.

The pacing count holds the records of the stream beats granted and not yet
parsed, had the beats returned at once, and falls by one a cycle. A paced
stream beat keeps two records of margin in the two-beat parse buffer: the
buffer would hold the beat being parsed and at most two records less than one
more beat. An early stream beat keeps one record of margin. These margins
cover the cycles from the port to the buffer while the parser takes a record
a cycle. At one L2 latency such a beat waits at the port for a few cycles at
most, when stream beats arrive faster than the parser takes them.
An urgent stream beat keeps none. At full
load a segment request is nearly always eligible when the count falls to 2,
so most stream beats go out urgent at a count of 1. Such a beat that returns
a cycle later than the stream beat before it leaves the parser a cycle
without a record, and that tile-job is lost. With the stream beats at one
latency no cycle is lost this way. After a record count of 1 or 2 in the
last beat, the paced flag is set only at a count of 0, and a stream beat
that waits behind segment reads until then also costs the parser a cycle.

After an L2 stall that returns stream beats back to back, the two halves of
the parse buffer take the first two. Every later one waits at the port until
a half has been parsed, about three cycles for a beat of four records, and
``axi_rready`` stays low meanwhile, with the beats of the other IDs behind
it. With the 9 stream reads in flight at 32 cycles of latency that is about
20 cycles, and at most about 40 with the 16 that the stream FIFO allows.
There is no deadlock, because stream beats are granted only for registered
passes with reserved queue entries, so the parser always takes them in
time.

R beats are registered at the port, behind a two-beat skid buffer, and
steered: segment beats to the core's write buffer, descriptor beats to the
scoreboard, header and bin beats to their buffers, stream beats to the parse
buffer. ``axi_rready`` falls when the beat at the head of the skid buffer
cannot move on, for instance when two segment beats for one core arrive within
four cycles after an L2 stall, or stream beats back to back (see above). The
reader steers a core's segment beats at least four cycles apart, counted from
its own steering, the time that the core's write buffer takes to write a
beat's four words in four consecutive cycles, so beats granted four cycles
apart pass without a stall. A beat that waits for ``desc_ready`` holds the
skid buffer too, and a second descriptor beat that returns right behind the
first waits for its two writes. While the block aborts, the beat at the head
of the skid buffer is dropped in the cycle it is offered, so no beat waits for
the parse buffer or the scoreboard. The bin start of a core has its own
register beside the parse output, and the first record of a bin is parsed only
after its bin start has been sent. The parser takes one record a cycle, and
parses a pass only after every draw of that pass is registered. Records of the
next pass may be parsed before the pass ahead of them ends, so the parser does
not stop at a pass boundary. With the parser waiting at each boundary for the
count check, the sustained workload parsed only 0.97 records a cycle.

The reader also holds the replay control: idle, running, stopped after an
error, and aborting. ``ABORT`` stops all new reads and issue, and waits until
every issued tile-job has completed and every read has returned (the beats
are dropped). The reorderer then starts no further record toward
``cpl_data``, and once the records already on their way and the one on offer
have been taken, the reader clears the whole core domain with a one-cycle
``flush``. A record on offer therefore stays on ``cpl_data`` until it is
taken, however long ``cpl_ready`` is held low, and every record that leaves
is counted in ``RECORD_COUNT``. The records still held in the reorderer are
dropped by the flush. An error response to a read that returns while the
block aborts is dropped with its beat and not logged. A tile-job whose header has left on its command port
is sent to its end first, because its core may complete it once it has taken
the header: the flush waits until ``slice_sending`` is low on every core. A
replay is done only once its last record has left on the completion stream
and every ``slice_sending`` is low, so a ``START`` written before then is a
``START`` while ``BUSY`` and is ignored. The arbiter chooses no tile-job while the reader is aborting,
and one chosen in the cycle that takes ``ABORT`` issues and is waited for.
Otherwise the last completion could wake a staged tile-job as the flush
begins, and it would issue into a cleared slice.

**Tile distributor.** Compares the bin's tile with every unfinished bin of
every core (8 x 8 comparators), picks the holder or the least loaded unparked
core in one registered step, and keeps per core a count of unfinished records
and a FIFO of its unfinished bins (tile and remaining records), which
completions from that core count down in order.

**Segment prefetcher.** A job queue of 20 entries in flops, a 256-word ring
in its SRAM (64 beats), a one-beat write buffer and a four-word output buffer
with the registered command port. The queue's pointers wrap at 20, and two
registered counts, of the jobs queued and of the jobs that the fetch pointer
has not reached, give the free entries and the fetch pointer's place without
a subtraction of pointers. The fetch pointer walks the queue: for each
record it requests the beats that its segment needs and that are not already
fetched, reserving four ring words each. The beat addresses of the jobs that
the fetch pointer has not reached are kept in a ring of twelve, so at most
twelve pushed jobs wait for the fetch pointer. A beat takes four SRAM write
cycles, and writes go first when a beat waits. When issued, the job sends its
header word and then its command words, read from the ring one a cycle.

**Draw scoreboard and issue arbiter.** The loop that sets the clock runs in
three registered steps.

1. A completion leaves the reorderer's intake register with its tag. That
   entry's counter decrements, and when it reaches zero on a parsed,
   registered entry, the entry's retire bit is registered.
2. The retire bits clear their columns of every wait vector, free their
   entries, and compute every entry's ready bit for the next cycle (an AND-OR
   over E bits).
3. The arbiter reads the ready bit of each queue's head tag (a multiplexer by
   tag), keeps the heads that are staged and have port space, and issues all
   of them in the same cycle. The queue pops and its next head is already in
   a register.

The cores share no resource at issue, so the arbiter keeps no order among
them. With one issue a cycle to the oldest head, cores with staged heads
waited while other cores issued, and the sustained workload stayed at 0.92
tile-jobs a cycle, because a core can take its next tile-job only after the
one before has started on its port.

Registration runs beside the loop, one draw a cycle: the descriptor is read
from the low SRAM, compared with every registered entry that is not of the
open pass, and written with its wait vector. Every descriptor is written to
the store from the write buffer and read back through the store's two read
stages, and registration reads go ahead of writes. Registration therefore
takes one draw a cycle from descriptors already stored, and follows the
descriptor fetch otherwise, two writes and two reads in every four cycles.
A descriptor is registered four cycles after its write at the earliest. The end of a pass's parse can
retire many draws at once, so the wake clears any set of columns in one cycle.

**Completion reorderer.** Each completion port has a registered skid buffer
at the pin and one transport register. The intake takes one completion a cycle,
writes its 64-bit record into bank ``seq[0]`` at ``seq[8:1]``, sets its bit of
the 512-bit valid map and passes its tag to the scoreboard. The head is read
in alternate banks, one record a cycle, so each bank takes a write only in
every other cycle. A four-entry write buffer holds completions that bunch on
one bank. The buffer takes a completion whenever it has room after this
cycle's write. It is not a FIFO: each cycle it writes, in rotation from the
entry after the last one written, the first entry whose write may go, which
is a marked entry, or any entry while the head read does not hold the turn,
or an entry for the bank that the head read leaves free. The lap marker of a
record is fixed at the intake register, where its sequence number is at or
ahead of the read pointer, and is kept with the record in the buffer.

The intake picks one transport register a cycle in this order:

1. the completion that is the head, whose sequence number equals the read
   pointer;
2. in rotation, a completion for the bank that the head read leaves free when
   the completion reaches the buffer two cycles later;
3. in rotation, any other completion.

Each core returns consecutive sequence numbers, so a plain rotation brings
completions of one bank in runs that fill the buffer, which the second rule
prevents. The head itself is always of the bank being read, so without the
first rule it waits in its transport register while other cores offer
completions for the free bank, and the completion stream stops behind it.
The head compare is a 9-bit equality of each transport register with the
read pointer, both registered.

At one record a cycle each bank is busy in every cycle, with a write or a
read, so the head never takes a bank write and read when it can be found
unwritten. In every cycle in which the record at the read pointer is not yet
in the valid map and waits unmarked in the intake register or the write
buffer, and the output credit allows one more record, it is taken from
there:

* With no read and no carried record in stage 1 or 2 of the bank read
  pipeline, it goes straight to the output register. This is the head
  bypass that sets the head latency.
* Otherwise it is carried: it enters stage 1 in place of a bank read, in a
  record register of stage 1 that loads only for a carry, moves to the
  record register of stage 2 with the reads ahead of it, and in stage 2
  replaces the bank's data on the way to the output register. The read pointer advances as for a read, so
  the next head read goes out in the next cycle and the record stays in
  order behind the reads ahead of it.

A record's bit of the valid map is set in the cycle after its write turn,
so it shows two cycles after the record has left the write buffer. A head
read and a carry therefore never meet. A record that becomes the head in
the cycle between waits for its bit, one cycle. After a carried head, as
after a read, the head read keeps its bank ahead of a buffer write in the
next cycle. A bypassed or carried record keeps its place in the write buffer,
marked, and its write turn only sets its bit of the valid map to the lap
marker stored with it, without a bank write. The output credit counts a
carried record in stage 1 or 2 as it counts a read, and a bypass also needs
credit.

Memories
--------

======================  ================================================
instances               use
======================  ================================================
8 prefetch              one per core, a ring of 256 command words
2 descriptor            256 descriptors of 128 bits, a macro per half,
                        indexed by global draw index
2 reorder               512 completion records, bank = ``seq[0]``
======================  ================================================

Clocks, resets and modes
------------------------

=========  =========  ==================================  ============
clock      port       function period                     shift period
=========  =========  ==================================  ============
core       ``clk``    1.25 ns                             10 ns
AHB-Lite   ``hclk``   2.5 ns, asynchronous to ``clk``     10 ns
=========  =========  ==================================  ============

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
Every flop resets synchronously.

Core domain reset
~~~~~~~~~~~~~~~~~

``rst_n`` passes a ``reset_synchronizer`` (two flops) that gives the core
domain's synchronous reset. Hold ``rst_n`` low for at least 4 ``clk`` cycles.
The internal reset follows ``rst_n`` two cycles late, at both edges. From the
first ``clk`` edge at which it is asserted until one cycle after it is
released, every core-domain port drives valid and ready low, and every clock
gate of the core domain is forced open. Reads issued to L2 before the reset
are not waited for, so you must reset the L2 port, the cores and the
completion sink with ``rst_n``.

Register file reset
~~~~~~~~~~~~~~~~~~~

``hresetn`` is released on an ``hclk`` edge by the AHB fabric and is used
directly as the register file's synchronous reset. Hold it low for at least 2
``hclk`` cycles. ``ahb_readyout`` is high during the reset, and the register
file's clock gate is forced open.

Clock crossing
~~~~~~~~~~~~~~

Commands cross from ``hclk`` to ``clk`` by a four-phase request and
acknowledge, each through a ``synchronizer``. The data that goes with a
command (list base, park mask and the command itself) is launched from
registers that ``hresetn`` does not clear, and is reloaded only when the
crossing is idle. Events cross from ``clk`` to ``hclk`` the same way, with
their data in registers that ``rst_n`` does not clear. Each side also
synchronizes the other side's reset, and ignores the other side while that is
in reset, so that neither reset alone makes a spurious command or event.

The core side launches a status snapshot in the cycle after its status
differs from the last snapshot sent, once the snapshot handshake is idle, and
never while it is in reset. While ``rst_n`` holds the core domain in reset,
the register file therefore keeps the last snapshot launched before the reset,
and it shows the reset state only with the first snapshot after ``rst_n``
rises.

A snapshot request that is raised when ``rst_n`` falls is not dropped by the
reset. It is held until the register file acknowledges it, after the reset if
not before, and only an ``hresetn``, which clears the register file's side of
the handshake, drops it. The register file sees a short core reset two to
three ``hclk`` cycles late and may still acknowledge the request, and an
acknowledge of a dropped request would be taken for the next snapshot, which
would then never be captured. Held, the request always ends with its own
acknowledge, and the held registers stay still from launch to acknowledge
across a core reset too. When such a request is still open as ``CORE_RESET``
clears, the register file captures it, and the first snapshot after the reset
follows a full handshake later: capture and acknowledge (2 ``hclk`` cycles),
the request dropped (about 2), seen low and the acknowledge dropped (about 4),
the new launch (about 2) and its capture (about 4), so 14 to 15 ``hclk``
cycles after ``CORE_RESET`` reads 0, within the 16 of the interface.

A ``PARK_MASK`` write gives the crossing's latency in both directions. The
table counts ``clk`` cycles from the ``hclk`` edge at which the write
completes. Each synchronizer takes two edges of its receiving clock, plus up to
one period of that clock for the phase between the two clocks.

=======================================================  ===============
event                                                    ``clk`` cycles
=======================================================  ===============
register file raises the command request                 2
core side sees the request                               3 to 4
core side takes the command, loads the park mask and     6 to 7
launches the first snapshot (its held registers load)
register file sees the snapshot request and takes the    12 to 15
snapshot
core side sees the acknowledge and drops the request     14 to 18
register file sees the request low and drops the         18 to 24
acknowledge
core side sees the acknowledge low and launches the      20 to 27
second snapshot
register file takes the second snapshot                  26 to 35
core side drops the second request                       28 to 38
=======================================================  ===============

The second snapshot follows because the cores parked and drained change a
cycle after the park mask, when the first snapshot has already been launched.
``rst_n`` reaches the core domain's flops at the third ``clk`` edge after it
falls. A core reset therefore meets a snapshot in flight, between the launch
and the dropped request, when ``rst_n`` falls from about 4 to about 36 cycles
after the write. The ``core_reset`` run drops ``rst_n`` at every delay from 0
to 48 cycles after a ``PARK_MASK`` write, which covers that window with margin
at both ends, and checks that ``ERROR_LOG`` shows the logged error until
``rst_n`` rises.

Clock gates
~~~~~~~~~~~

Every register group that holds its state while its unit waits sits behind
a clock gate. The tables give each gate, the registers behind it and the
cycles in which it is open. A gate named for each core or part stands once
for each.

Gates of the core clock:

=====================================  ======================================
gate (registers behind it)             enabled
=====================================  ======================================
each core's slice (the prefetcher)     unless the core is parked and drained
reader port (R data register)          while any read is outstanding
reader skid (the two buffered beats)   the cycle after ``axi_rvalid`` is
                                       registered high, and while the second
                                       beat waits
reader request (AR address, its spare  a cycle ahead of any fetch work
and the stream address write-back)
reader core bins, one a core (the      for a load, a parse or a stream grant
core's two bins: sequence, counts,     of that core, and for the write-back
tile, pass, stream address)            of its stream address
reader parse halves, two (four         when a stream beat is stored in that
records and their core)                half
reader header (header buffer and       for a header beat and for ``START``
next header address)
reader pass open (open-pass table,     when a pass opens, and while its
pass fields for the scoreboard,        descriptor reads go out
descriptor read address)
reader bin table (bin buffer, bin      for a bin table read, a bin beat, an
table read state, pending bin)         offer and the load of an accepted bin
reader read FIFOs (core of each        while a core requests a segment read
segment and stream read)               or is ready to stream
reader parse output (job registers,    while a beat waits to be parsed or a
record fault log, bin start)           bin to start
distributor bins, one a bin (tile,     for an offer when the bin is its
record count, valid bit)               core's next place, for a completion
                                       when it is its core's oldest bin, and
                                       for a flush
distributor counts (per-core           for an offer, a completion and a flush
pointers and counts)
each scoreboard entry (counters and    for the entry's registration, a parse
wait row)                              or a completion of its draw, and any
                                       retire while it is registered
each scoreboard entry's registration   the cycle before the entry is written
(masks and draw index)
scoreboard registration (sequence,     while a pass waits or registers, and
read stages, compare register,         the cycle after its last compare
same-pass vector)
scoreboard pass queue (opened pass,    for an open, the slot write and the
queued passes, parse range)            decode after it, and a pass end
scoreboard count check (mismatches     for a parse, a pass end and the cycle
and the draw of the first)             after a mismatch
descriptor store (both descriptor      for each access and the cycle after
SRAMs with their wrappers)             it, in which the macro takes it
descriptor store buffer                while a descriptor beat is taken
reorderer and completion transport     while any completion or record is
                                       outstanding
completion port pin data, one a port   while the port's ready is high
completion port transport, one a port  for an arrival, and while a word waits
(skid and transport words)             in the skid register
reorderer write buffer (its records)   for an intake
valid map, one an eighth (64 bits)     when a bit of that eighth is set, and
                                       for a clear
crossing counters, one a counter       for the counter's own pulse and for
                                       ``START``
crossing snapshot (the status sent     for a snapshot launch
to the register file)
crossing command (command kind, list   for a take and the cycle after it
base, park mask)
=====================================  ======================================

Gates of the AHB-Lite clock:

=====================================  ======================================
gate (registers behind it)             enabled
=====================================  ======================================
register file                          during a transfer, and for every event
                                       that the crossing delivers
crossing launch (the launched          for an accepted command
command)
=====================================  ======================================

A register behind a gate must get an edge in every cycle in which it loads,
so each enable covers every load condition of the registers behind it, or a
wider one. An enable comes from a flop beside its gate, computed a cycle
early, or from registered signals through shallow logic (flags, zero tests
of counters, compares of pointers), never from an arbiter's grant or a
compare of data. So the tile compare of the distributor and the wake and
select of the scoreboard feed no enable. Two enables take a wider path
because nothing announces the load earlier: the crossing's snapshot gate
opens on the snapshot launch, which compares the status with the last
snapshot sent, and the crossing's launch gate opens on an accepted command,
which decodes the AHB-Lite write data. Both have most of their cycle to
spare. Every enable is forced on while its domain's reset is asserted.

Control state stays on the free-running clocks: the replay state, pointers
and flags that a flush clears, the registers at the AXI, core and AHB-Lite
pins that sample every cycle, the arbiter's pacing and spacing counters, the
control bits of each scoreboard entry, and each gate's own enable flop.

Clock tree
~~~~~~~~~~

The ``clk`` pin lies in the middle of the bottom edge, at (143.1, 0) um, and
the registers farthest from it, core 7's port registers, at the top of the
left edge, 429 um away along x and y. A balanced tree gives every register
the arrival of its longest path, so the insertion is set by that path and by
the deepest gated branch at the end of it.

The figures below are at SS with the flow's estimate of clock wires on M5
(19.3 ohm and 0.172 fF a micron). A BUFx12 (LVT) that drives 100 um of M5
and the next BUFx12 takes 59.6 ps with 56 ps of slew at that input, which is
0.60 ps a micron; at 50 um a stage takes 38.8 ps (0.78 ps a micron), and at
150 um the slew reaches 106 ps. A clock gate (ICGx1) and the tree below it
add, from the gate's clock input to its registers, about 140 ps for 500
registers within about 50 um, and 218 ps on average (250 ps at most) for a
whole core slice, 2,013 registers spread over up to 156 by 186 um (run p20's
placement, the tree builder's trees).

=========================================================  ==========
part of the longest path                                   SS (ps)
=========================================================  ==========
trunk from the pin to the region of core 7's slice         212
(103 um across and 250 um up, 0.60 ps a micron)
the slice's gate and its tree, the slice split by region   140 to 165
into gates of at most 600 registers
insertion                                                  about 380
=========================================================  ==========

The free-running registers in the far corner arrive earlier, after the
whole 429 um (257 ps) and a leaf buffer (about 35 ps). A slice behind a
single gate would add its 250 ps to a trunk that has to reach the middle of
the slice instead. The tree therefore needs about 380 ps at SS, and the
specification plans 400 ps: chip integration balances the block's clock at
that latency, and the 5% derates act on at most that much of any path's
clock. That figure holds only for a tree whose trunk runs from the pin to
each branch no longer than the straight distance, whose gates sit among
their registers, and whose large or spread gates (a slice, or a gate with
registers on both sides of the notch's inner corner) are split by region.
Balancing adds buffers only where a branch is early, and the spread of the
register arrivals (1st to 99th percentile) stays within 62.5 ps, 5% of the
period, at every corner. The check ``make clock-insertion`` measures both.

Scan
----

Every flop is scanned except the first stage of each synchronizer. There are
16 chains on ``clk`` and one on ``hclk``, and no chain mixes clocks. The RTL
has the ports ``scan_en``, ``scan_in[16:0]`` and ``scan_out[16:0]`` with the
outputs tied low. Flops are swapped to ``SDFH`` (QN only, so chains invert)
after the floorplan and stitched after global placement. The flops of each
clock are ordered along a serpentine over 10 um bands, and then grouped by
the clock gate that drives them, so that a chain crosses between gated
branches of the tree once a group. Each chain takes a run of that order,
and begins and ends at its flops nearest its two scan ports.

Floorplan
---------

The outline is an L: the bounding square less its top-right quarter, where
the command processor sits. The first estimate is 12 x 702 um2 of SRAM and
about 10,000 um2 of standard cells, so at 53% utilization the L-shaped core is
about 34,800 um2 and the bounding square about 216 um on a side, with a 108 x
108 um notch. The side was set again at RTL freeze from the measured area
(see Area below). Utilization counts standard cells (taps included, fill
excluded) and macros over the L-shaped core.

===========================  ==================================================
region                       contents
===========================  ==================================================
left edge channel (22 um)    core ports in eight bands of 27 um, each core's
                             port registers and the even core's slice
SRAM column                  four back-to-back pairs of prefetch SRAMs, one
                             pair for cores 2k and 2k+1 beside their bands,
                             12 um apart vertically; the even core's macro at
                             R0, the odd core's mirrored (MY)
elbow                        scoreboard and issue arbiter, between the reader
                             and the SRAM column
vertical leg, upper part     descriptor SRAMs above the scoreboard, the
                             register file in an 11.5 um strip beside the
                             notch's vertical edge
lower leg, bottom            visibility reader and tile distributor, AXI pins
                             on the bottom edge
lower leg, under the notch   reorderer and its two SRAMs, 12 um below the
                             notch's horizontal edge, its output registers
                             in that channel along the edge
===========================  ==================================================

The 256-bit fetch data runs from the reader along the bottom and up beside
the SRAM column. Macros sit on the manufacturing grid with 2 um halos, and soft
blockages fill the channels between them. No macro is turned by 90 degrees,
because the SRAM pins are on M4.

Signals route on M2 to M7. The power grid has rails on M1 and M2, straps on
M5 and M6 with a macro grid over each SRAM, straps on M7, and a mesh on M8
(horizontal) and M9 (vertical) fed from a bump array at a 50 um pitch, VDD
and VSS in a checkerboard. The notch carries no grid of this block. The core
grid stops 2 um beside each SRAM and 1 um above and below it, inside the
rows' 2 um halo, so that the vertical M5 straps cross every rail of the rows
above and below an SRAM over its width and feed it through M2 to M5 vias.

Budgets
-------

Fetch
~~~~~

A tile-job costs one 256-bit beat as fetched: its 64-bit record (a quarter
beat), its command words, and its share of descriptors, pass headers and bin
tables. For a pass of D draws that all cover T tiles, with w command words a
tile-job on average and segments back to back within each bin, the beats are

    D T / 4 + D T w / 4 + D / 2 + 1 + T / 4

so one beat per tile-job needs w = 3 - (2 D + 4 + T) / (D T). The workload of
these budgets has passes of D = 24 draws over all T = 64 tiles, which gives
w = 2.924 words and 1,123 segment beats a pass, with exactly one fetched beat
per tile-job: each bin's command words fill whole beats, 68 or 72 words a
bin. It is one of the variants on which the throughput figures are taken
(Throughput measurement); the others have T = 24 (576 records a pass, w =
2.87 words). Partly used beats at the start and end of each bin lower w
further. The throughput targets assume bins as long as the workload's, 24
records or more. Bins of 9 records with about one fetched beat a tile-job
run at about 0.65 tile-jobs and 165 bits a cycle (the workload run on the
workload's list built with D = 9, at 2cfe85b: 0.6462 records and 0.6458
beats a cycle at a completion delay of 24 cycles).

SRAM traffic
~~~~~~~~~~~~

At one tile-job a cycle over eight cores, each core takes a tile-job every 8
cycles, about 3 command words written and 3 read: 6 of every 8 SRAM cycles
(75%). A segment beat takes four write cycles, and a core is granted at most
one segment read in four cycles. Each descriptor SRAM takes one write per
descriptor and one read per registration. Each reorder bank is read every
other cycle and written in the cycles between.

Scoreboard loop
~~~~~~~~~~~~~~~

Of the 1.25 ns period, 37.5 ps are setup uncertainty, about 60 ps the 5%
derate and about 80 ps the flop's clock-to-output and setup, which leaves
about 1.07 ns for logic and wire in each of the loop's three steps.

Port paths
~~~~~~~~~~

Every port is registered at the pin. Core ports have 625 ps outside, so an
input has about 590 ps inside to its flop, and an output about 590 ps from
its flop to the pin, less the clock's arrival. The completion stream has
440 ps outside, and its output registers sit on the notch's edge. AHB-Lite
ports have 1.0 ns of the 2.5 ns ``hclk`` period outside.

Head latency
~~~~~~~~~~~~

A completion that arrives as the head passes the port register, the
transport register, the intake with the head bypass and the output register:
4 cycles, against the limit of 7.

L2 latency and job queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full throughput assumes an L2 latency of 32 core cycles. The function does not
depend on the latency, and the testbench also replays at 4, 8 and 80 cycles. A
read counts as outstanding from the cycle after its grant, when it stands in
the AR register, until its beat has left the R port register: one cycle in the
AR register, 32 in L2 and one in the port register, 34 cycles. At one beat a
cycle the block therefore has 34 reads outstanding. It allows 64, so the AR
side alone would keep one beat a cycle up to an L2 latency of 62 cycles. A
quarter of the beats are stream beats, so about 9 stream reads are
outstanding on average. Stream grants are at least two cycles apart, so more
can be in flight, and the FIFO of their cores holds 16, with stream grants
waiting for a free entry. The FIFO of segment read cores holds all 64.

The reads that a core can keep outstanding are bounded by its job queue,
because a stream read needs four free entries before its grant. An entry is
reserved at the grant of its record's stream read and freed when the record's
tile-job issues:

=====================================================  ==========
step                                                   cycles
=====================================================  ==========
stream read to the record's entry in the queue         about 40
segment request                                        about 4
segment read to the issue of the tile-job              about 43
waits for the segment grant and for the core's SRAM    about 25
total                                                  about 112
=====================================================  ==========

The stream read counts the AR register, L2, the port and skid registers, the
parse buffer, the parse of up to four records, the job register and the
slice's push register. The segment request counts planning and the request
register. The segment read counts the AR register, L2, the port and skid
registers, steering, four write cycles, staging and the issue. A core's SRAM
is three quarters busy, and its tile-jobs issue in order, so a staged
tile-job waits for the ones ahead of it.

A core takes a tile-job every 8 cycles, so it holds about 14 entries on
average. While they are held, the core must still find four free entries for
its next stream beat, or its stream read waits and the parser runs dry. The
entries in use also swing around their mean as beats of four records arrive
and a core's segment beats bunch. The queue therefore has 14 entries for the
mean, four for the next stream beat and two for the swing, 20 in all.
Counting only the segment round trip gives 16 entries, which is too few: with
every queue at its mean and one reservation, no core can reserve a stream
beat, the parser runs dry and the read channel idles behind it.

The hold time of an entry holds two L2 round trips, about 112 + 2(L - 32)
cycles at an L2 latency of L cycles, so the entries held grow by one for
every four cycles of latency. The 20 entries keep one tile-job a cycle up to
about 40 to 48 cycles of latency (the upper figure when a core's occupancy
just before a stream grant is counted instead of its mean), and the twelve
places for beat addresses run out at about the same latency. Above it the
throughput falls about as 14 / ((112 + 2(L - 32)) / 8) of full rate, about
0.65 tile-jobs a cycle at 62 cycles. These figures are estimates from the
table above and were not run.

A stream beat brings a core four tile-jobs, 32 cycles of its work, so a core
keeps up only when it can request its next stream beat while the last one's
records still wait for the fetch pointer. That takes places for the beat
addresses of two stream beats and of the jobs that wait for their segment
requests. With eight places, the next beat was requested only once every job
was walked, and the sustained workload stayed near 0.96 tile-jobs a cycle,
so the ring holds twelve.

Throughput measurement
~~~~~~~~~~~~~~~~~~~~~~

The ``workload`` run measures the three throughput figures (tile-jobs issued,
records returned and bits fetched a cycle) on a fixed set of ten variants of
the sustained workload, and each figure is the worst over the set. Every
variant is a list of full-screen passes of D = 24 draws in which neighbouring
passes touch disjoint state groups, so that no tile-job waits on another,
and every pass fetches exactly one beat per tile-job. The L2 answers every
read after 32 cycles, and the cores and the completion sink are always ready.
The variants differ in the number of tiles, in how each bin's command words
are split over its records, and in the delay from a tile-job's last command
word to its completion. The set is fixed, and it is never changed to improve
a figure.

====================  =====  ======  =============  ==================================
case                  tiles  passes  window         split of each bin's words
====================  =====  ======  =============  ==================================
``workload``          24     12      passes 2 to 9  the case's own
``workload_split_1``  24     12      passes 2 to 9  drawn again with a seed of its own
``workload_split_2``  24     12      passes 2 to 9  drawn again with a seed of its own
``workload_split_3``  24     12      passes 2 to 9  drawn again with a seed of its own
``workload_budget``   64     8       passes 2 to 5  the case's own
====================  =====  ======  =============  ==================================

The three split cases keep the tiles, the state masks and each bin's word
total of ``workload``, so that only the split differs. ``workload_budget`` is
the workload of the fetch budget (Budgets, Fetch).

Each of the five cases is replayed twice, with the cores completing each
tile-job 24 cycles and 8 cycles after its last command word, so the set holds
ten replays. The replays follow one another in one run, and each is measured
over a window of its own, all three figures over the same cycles. The first
replay (``workload`` at 24 cycles) gives the window of the power runs (Power
and IR drop).

The window is placed by pass. It opens when the completion stream has
returned the last record of pass 1 and closes when it has returned the last
record of pass n - 3, where n is the number of passes in the list, so it
holds exactly the records of passes 2 to n - 3: 4,608 records in the cases
of 24 tiles (576 records a pass, w = 2.87 words, see Fetch) and 6,144 in
``workload_budget``.

The records figure is the records returned in the window over its cycles.
The tile-jobs figure is the tile-jobs issued in the window less any rise of
the records outstanding from the window's start to its end, over the
window's cycles. The 512-record window bounds the records outstanding, so
in steady state the block issues at the rate at which it returns records,
and a rise across the window is issue ahead of the returns that the block
cannot keep up. A fall is not added. The run also prints the tile-jobs
issued a cycle without that correction.

The bits figure is taken the same way, from the beats fetched ahead of the
records returned. At any cycle of a replay these are the beats taken on R
since the replay began less the records returned on the completion
stream since then. Every pass of the variants fetches exactly one beat per
tile-job, so each returned record accounts for one fetched beat. The bits
figure is 256 times the beats taken on R in the window, less any rise of the
beats fetched ahead from the window's start to its end, over the window's
cycles. A fall is not added. The 512-record window bounds how far the fetch
can run ahead of the returns, so a rise is fetch that the block cannot keep
up. Both counts are taken over the same cycles, so the figure comes to 256
times the lesser of the beats and the records in the window, over its cycles.
The run also prints the bits fetched a cycle without that correction, and
the beats fetched ahead at the window's start, middle and end.

Two passes are left out at each end. In the first two the read pipeline and
the reorderer fill, and the records outstanding (issued on a command port and
not yet returned on the completion stream) climb to about 200 by the end of
pass 1. At the other end the fetch runs about 260 beats and the issue about
200 records ahead of the completion stream, so the end of the list already
changes the counts at the end of pass n - 2. Copies of the ``workload`` case
with 8, 10 and 32 passes (made by the generator, not kept) gave the same cycle,
issue, return and fetch counts at every pass end up to their pass n - 3 as
the longest list, and in the 32-pass copy the records outstanding stayed
between 191 and 223 at every pass end from pass 1 to pass 29. A pass of
``workload_budget`` holds 1,536 records, three times the 512-record window,
so its eight passes leave a window of four.

The run fails when the window of any variant is not steady by either of two
bounds:

* The records outstanding at the window's two ends differ by more than 1% of
  the records in the window. That difference over the window's cycles is the
  difference between the tile-jobs issued a cycle and the records figure.
* A rate (tile-jobs, records or beats a cycle) in the first half of the
  window differs from the same rate in the second half by more than 0.025.
  The halves meet at the first record of pass n/2.

On the 32-pass copy, every window of eight passes after pass 1 kept both
bounds, with records outstanding moving by at most 24 and halves at most
0.019 apart. The
earlier window of the four-pass workload, from a quarter to three quarters of
its records, broke both: its records outstanding rose from 185 to 211, and it
returned 0.962 records a cycle in its first half and 0.993 in its second.

The run also prints, for each variant's window, the records outstanding and
the records in the reorderer (completions taken from the cores and not yet
returned) at both ends, and counts the cycles without an issue, without a
returned record and without an R beat, each by the cause that the ports
show.

==================  ========================================================
cycle without       causes told apart
==================  ========================================================
an issue            a header refused by its core; every command port busy
                    with command words; an idle port whose next record in
                    its bin has returned on R (stream beat and command
                    words) and is free of dependencies; one whose next
                    record waits on an earlier draw; one whose next record
                    has not returned on R; every idle port at the end of
                    its bin
a record            ``cpl_ready`` low; the head record not yet issued; its
                    completion not yet taken from its core; its completion
                    taken less than the head latency (4 cycles) before; its
                    completion taken earlier than that
an R beat           ``axi_rready`` low; no read outstanding; reads
                    outstanding but none due yet from L2
==================  ========================================================

Several cores may issue in one cycle, so the run also counts the cycles with
more than one issue. A cycle without an issue is lost only where these do not
make up for it.

Area
~~~~

The twelve SRAMs take 12 x 702 = 8,424 um2. At 48 entries synthesis gives
about 29,500 um2 of standard cells, near three times the first estimate,
because the storage that each unit holds (job queues, write and output
buffers, scoreboard entries, the distributor's bin table) was not in it. The
outline's side is set so that standard cells with taps and the SRAMs fill 53%
of the L-shaped core. Run p2 placed the block on a 284.04 um square less its
top-right quarter at 53.7%.

The cell limit of 150,000 is the planned size after trial synthesis (see
Units). The die area limit of 81,911 um2 is the bounding box of the outline
set at RTL freeze (286.20 um on a side), so the outline cannot grow past it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 63ea86d, which registers the scoreboard's retire
flag after the clock gate work. From then on an RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

Run p5 placed the frozen RTL (159,982 cells and 29,454 um2 after synthesis)
on the 284.04 um outline. Its standard cells took 23,212 um2, the taps
214 um2 and the SRAMs 8,427 um2, so 31,853 um2 in all, which is 53.73% of
that outline's L-shaped core. The outline for 53% is set from that figure,
with its side on the 1.08 um grid:

========================================  ==============================
figure                                    value
========================================  ==============================
bounding box (die)                        286.20 x 286.20 um
notch (top-right quarter)                 143.10 x 143.10 um
die area                                  61,432.8 um2
core inset from every edge                1.08 um
L-shaped core area                        60,201.1 um2
utilization at p5's placed area           52.9%
========================================  ==============================

Power and IR drop
~~~~~~~~~~~~~~~~~

Full-load power is the power of the ``workload`` run on the final netlist
with extracted parasitics. With every core parked and fetch idle, every gate
of the clock gate tables is closed, so what remains is leakage, the tree
above the gates, the gates' own clock pins, the control state on the
free-running clock and the register file's clock during status reads, and it
must stay under 15% of full load. With two cores busy, six slices are closed
and the shared units clock only the groups that the two cores' work touches,
which must stay under 40%.

The power check (``make power-check``, see the layout checks document)
measures the three runs on the final netlist with extracted parasitics at the
typical corner. Each run's window, in which its activity is dumped, is for
``workload`` the steady window of its first replay (Throughput measurement),
for ``partial`` a quarter to three quarters of the case's records, and for
``idle`` the 2,000 cycles with every core parked and reads forbidden before
any replay starts.

==============  =========================================  ====================  ========
run             what runs                                  window (ns)           cycles
==============  =========================================  ====================  ========
``workload``    all eight cores busy, fetch at full rate   1,553.8 to 3,027.5    1,179
``idle``        every core parked, fetch idle, no replay   101.7 to 2,600.6      1,999
``partial``     cores 0 and 1 busy, cores 2 to 7 parked    1,626.2 to 3,765.0    1,711
==============  =========================================  ====================  ========

On run p20's final database the figures are these, in mW. Standard-cell
power is the total less the SRAMs, and its ratio is the one that the
specification limits.

==============  ======  ======  ==========  =============  =======  ======  ==========  =========
run             total   clock   sequential  combinational  leakage  SRAMs   cells       ratio
==============  ======  ======  ==========  =============  =======  ======  ==========  =========
``workload``    80.31   25.27   22.21       9.59           0.23     23.25   57.06       100%
``idle``        7.51    4.73    1.09        0.15           0.26     1.55    5.96        10.45%
``partial``     31.13   11.04   7.27        2.65           0.25     10.18   20.96       36.73%
==============  ======  ======  ==========  =============  =======  ======  ==========  =========

The leakage column is that of the standard cells, and the SRAMs' column
includes their own leakage. Run p19 gave the same two ratios, 10.45% and
36.73%. The table below gives the flops that get a clock edge in an average
cycle of each window on run p20's final netlist. The two busy slices are more
than half of the partial load, and the reader's port register is clocked
while any read is outstanding. The last unit row holds the arbiter, the reset
synchronizer and 18 flops whose names carry no unit.

====================  ======  ============  ========  ===========
unit                  flops   ``workload``  ``idle``  ``partial``
====================  ======  ============  ========  ===========
segment prefetchers   16,088  16,088        8         4,028
visibility reader     4,067   2,478         531       1,320
draw scoreboard       8,077   644           320       700
completion reorderer  1,786   932           26        569
tile distributor      1,734   291           62        117
crossing              358     81            21        43
register file         228     17            5         17
arbiter and others    32      32            14        20
total                 32,370  20,562        987       6,813
====================  ======  ============  ========  ===========

The drop limit is 3% at 1.25 times the workload's power, which is 2.4% at the
workload's power itself, because a static drop grows in proportion to the
current. The grid is fed from bumps at a 50 um pitch, VDD and VSS in a
checkerboard, each feeding the M9 straps under a 20 um square, so each rail
has a bump about every 71 um. Sign-off's power group counts 75.32 mW for the
workload at the typical corner on run p20 (75.32 mW on run p19 too), and its
ir group a static drop of 1.43% on VDD and 1.19% on VSS from those bumps.

The SRAM's Liberty view gives 2.28 mW with its clock running at 1.25 ns and
0.13 mW with it stopped, above the 1.5 mW enabled and 0.1 mW disabled that
the requirements give. Sign-off counts each SRAM's clock as the workload
gates it, though, and the descriptor SRAMs, clocked only around an access,
came to 0.24 mW each while the eight prefetch SRAMs came to 2.29 to 2.32 mW
and the reorder banks to 1.90 and 1.92 mW. So the sign-off configuration adds
1.257 mW to every SRAM (``[power] macro_mw``), which lifts each to at least
1.5 mW, and with that the drop is 1.57% on VDD and 1.45% on VSS at the
workload's power of 90.40 mW (``make ir-report`` on run p20), which stands
for 1.96% and 1.81% at 1.25 times that power against 3%. Every SRAM figure rests on
the typical-only view and is an estimate.
