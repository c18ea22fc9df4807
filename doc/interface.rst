Tile replay scheduler interface
===============================

This document specifies what you see at the ports and registers of
``tile_replay_scheduler``. The replay list format and the internal rules are in
the specification.

Ports
-----

Every port is registered at the boundary. Valid and ready are both
registered, with a skid buffer, so that no ready depends combinationally on a
valid.

=========================  =========  ======  =====================================
port                       direction  clock   meaning
=========================  =========  ======  =====================================
``clk``                    in                 core clock, 800 MHz
``rst_n``                  in         async   core domain reset, active low
``hclk``                   in                 AHB-Lite clock, 400 MHz
``hresetn``                in         hclk    register file reset, active low,
                                              released on an ``hclk`` edge
``core_cmd_valid[7:0]``    out        clk     command word valid, one bit a core
``core_cmd_ready[7:0]``    in         clk     core accepts the word
``core_cmd_data[511:0]``   out        clk     core ``c`` at bits 64c+63 to 64c
``core_cpl_valid[7:0]``    in         clk     completion valid
``core_cpl_ready[7:0]``    out        clk     block accepts the completion
``core_cpl_data[255:0]``   in         clk     core ``c`` at bits 32c+31 to 32c
``axi_ar*``                out/in     clk     AXI4 read address channel
``axi_r*``                 in/out     clk     AXI4 read data channel
``cpl_valid``              out        clk     completion record valid
``cpl_ready``              in         clk     command processor accepts it
``cpl_data[63:0]``         out        clk     completion record
``ahb_*``                  in/out     hclk    AHB-Lite slave
``scan_en``                in                 scan shift enable
``scan_in[16:0]``          in                 scan chain inputs
``scan_out[16:0]``         out                scan chain outputs
=========================  =========  ======  =====================================

Command port
------------

Each tile-job reaches its core as a header word followed by its command words,
in consecutive transfers on that core's port. A transfer happens in each cycle
in which ``core_cmd_valid[c]`` and ``core_cmd_ready[c]`` are both high. The
block never interleaves two tile-jobs on one port.

Header word:

=======  =====================================================
bits     field
=======  =====================================================
8:0      sequence number
15:9     tag, to be returned with the completion
23:16    draw index
39:24    tile index
43:40    command word count (1 to 15)
63:44    zero
=======  =====================================================

The command words follow in address order, unchanged from L2.

Completion port
---------------

A core returns one 32-bit completion for every tile-job, in the order in which
it received them, and may do so once it has taken the header word. A
completion transfers when ``core_cpl_valid[c]`` and ``core_cpl_ready[c]`` are
both high.

``core_cpl_ready[c]`` is high, while the port's two-word buffer has room, in
every cycle in which the reorderer holds a completion that it has taken from
any core and not yet returned. Otherwise it is low, so that the port's clock
gate can close, and rises at the second ``clk`` edge after
``core_cpl_valid[c]`` rises. So hold ``core_cpl_valid[c]`` and its data until
the transfer, and do not wait for ready before raising valid.

=======  ============================================
bits     field
=======  ============================================
8:0      sequence number from the header
15:9     tag from the header
23:16    draw index from the header
31:24    core status, passed through
=======  ============================================

Completion stream
-----------------

The block returns one 64-bit record for every tile-job, in API order, on
``cpl_valid``, ``cpl_ready`` and ``cpl_data``.

=======  ===============================================================
bits     field
=======  ===============================================================
8:0      sequence number
11:9     core that executed the tile-job
18:12    tag
26:19    draw index
34:27    core status
63:35    bits 37:9 of the record's position in API order since start
=======  ===============================================================

A completion that arrives at the head of the order with the stream idle
leaves on ``cpl_data`` at most 7 ``clk`` cycles after it is accepted on its
completion port.

AXI4 read master
----------------

Every read is one 256-bit beat: ``axi_arlen`` = 0, ``axi_arsize`` = 5,
``axi_arburst`` = 1 (INCR), ``axi_arcache`` = 0011, ``axi_arprot`` = 000.
``axi_arid`` is 0 for pass headers and bin tables, 1 for descriptors, 2 for
visibility streams and 3 for command segments, and beats of one ID must
return in order. Beats of different IDs may return in any order.
``axi_rlast`` is not used, because every read is one beat. A response of
SLVERR or DECERR is replay error 7. The data of a faulty header, bin table,
descriptor or stream beat is discarded; a faulty segment beat's words go to
their tile-jobs as they returned.

Up to 64 reads are outstanding. ``axi_rready`` falls only when a beat cannot
be stored. At one L2 latency it falls for a few cycles at most, when stream
beats arrive faster than the parser takes them. After an L2 stall that
returns the beats of one ID back to back, it can stay low for about three
cycles for each stream beat beyond the first two (about 20 cycles for the 9
stream reads outstanding at 32 cycles of latency, at most about 40), and for
a few cycles for segment beats of one core or descriptor beats.

A read may return at any latency, from the cycle after its address is
accepted on. The block's function does not depend on the latency. Its
throughput is specified at an L2 latency of 32 ``clk`` cycles, which the
specification uses to size the job queues.

AHB-Lite slave
--------------

The slave decodes ``ahb_addr[11:0]`` when ``ahb_sel`` is high, ``ahb_trans``
is NONSEQ or SEQ, and ``ahb_ready`` is high. Only 32-bit transfers are
supported: a transfer of another size gets an ERROR response. An address with
no register reads zero. A write to it, or to a read-only register, is ignored
with an OKAY response.
``ahb_burst`` and ``ahb_prot`` are not used.

Registers
---------

=======  ================  ======  ===========================================
offset   register          access  fields
=======  ================  ======  ===========================================
0x000    ``ID``            RO      0x54525301
0x004    ``CONTROL``       WO      bit 0 ``START``, bit 1 ``ABORT``; reads 0
0x008    ``STATUS``        RO      bit 0 ``BUSY``, bit 1 ``DONE``, bit 2
                                   ``ERROR``, bit 3 ``CORE_RESET``, bit 4
                                   ``PENDING``, bit 5 ``ABORTED``
0x00C    ``LIST_BASE_LO``  RW      bits 31:5 are address bits 31:5
0x010    ``LIST_BASE_HI``  RW      bits 7:0 are address bits 39:32
0x014    ``PARK_MASK``     RW      bit ``c`` parks core ``c``
0x018    ``PARK_STATUS``   RO      bits 7:0 park mask in force, bits 15:8
                                   cores parked and drained
0x01C    ``ERROR_LOG``     RO      bits 3:0 code, bits 15:8 draw or bin
                                   index, bits 31:16 pass number
0x020    ``JOB_COUNT``     RO      tile-jobs issued since start
0x024    ``RECORD_COUNT``  RO      records returned since start
0x028    ``PASS_COUNT``    RO      passes parsed since start
=======  ================  ======  ===========================================

Bits that no field names (``LIST_BASE_LO`` bits 4:0 and the upper bits of
each register) read 0, and writes to them are ignored.

Writing ``START`` begins a replay at ``LIST_BASE`` with the counters and the
error log cleared. Writing ``ABORT`` stops a replay as the specification
describes. A ``CONTROL`` write with both bits set is an ``ABORT``. ``ABORT``
while idle is ignored. ``START`` or ``ABORT`` written as a replay ends acts by
the state that it finds in the core domain, so either outcome can occur.

==============  ============================================================
``STATUS`` bit  set
==============  ============================================================
``BUSY``        from ``START`` until the replay is ``DONE`` or ``ABORTED``,
                the stopped state after an error included, so ``START`` is
                ignored there
``DONE``        once every record has returned and every command word of the
                replay has been taken by its core
``ERROR``       while ``ERROR_LOG`` holds an error, through ``ABORT``, until
                the next ``START``
``CORE_RESET``  while the core domain is in reset
``PENDING``     while a ``CONTROL`` or ``PARK_MASK`` write crosses to the core
                domain, and while a park mask waits to cross, as it does from
                a core reset until the mask has crossed after it
``ABORTED``     once an ``ABORT`` has finished, which waits until the record
                on ``cpl_data``, if any, has been taken. An ``ABORT`` that
                reaches the core domain after ``DONE`` is ignored.
==============  ============================================================

``START`` clears ``DONE``, ``ERROR`` and ``ABORTED``.

``STATUS``, ``PARK_STATUS``, ``ERROR_LOG`` and the counters show the core
domain as it stood at most 16 ``hclk`` cycles before the read's address
phase. ``JOB_COUNT`` counts a tile-job when it issues, a few cycles before its
header reaches the port. After a replay error, ``PASS_COUNT`` may also count
passes parsed beyond the fault. While the core domain is in reset
(``CORE_RESET``), the registers keep the last snapshot that it launched before
the reset. ``hclk`` may stop between AHB-Lite transfers. The core domain runs
on, and the registers show it again within 16 ``hclk`` cycles after ``hclk``
restarts.

A write of ``CONTROL`` or ``PARK_MASK`` starts a crossing to the core domain.
While one is under way (``PENDING``), the next such write waits with
``ahb_readyout`` low until it completes. Such a write that waits behind
``PENDING`` when ``hresetn`` falls is dropped. A write of ``CONTROL`` while the
core domain is in reset (``CORE_RESET``) gets an ERROR response and has no
effect. ``PARK_MASK`` writes then complete at once, without waiting behind
``PENDING``, and the last value written crosses once the core domain leaves
reset.

After ``hresetn`` alone, every register reads its reset value (zero, and
``ID``) until the core domain's next snapshot arrives, within 16 ``hclk``
cycles, after which ``STATUS``, ``PARK_STATUS``, ``ERROR_LOG`` and the
counters show the core domain again. ``PARK_MASK`` and ``LIST_BASE`` read
zero, but the core domain keeps the park mask in force (``PARK_STATUS`` bits
7:0) and finishes the running replay unchanged, until software writes
``PARK_MASK`` again.

After ``rst_n`` alone, the core domain is idle with no core parked, and the
register file sends its ``PARK_MASK`` across again once the core domain has
left reset. ``LIST_BASE`` keeps its value.
