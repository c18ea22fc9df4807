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

``core_cpl_ready[c]`` is low while the port is idle, so that the port's clock
gate can close. It is high while the reorderer holds any record, and
otherwise rises in the cycle after the core raises ``core_cpl_valid[c]``
(with room in the port's two-word buffer in either case), so hold
``core_cpl_valid[c]`` and its data until the transfer, and do not wait for
ready before raising valid.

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
SLVERR or DECERR is replay error 7, and its data is discarded.

Up to 64 reads are outstanding. ``axi_rready`` is high while L2 returns
each beat at one latency, and falls only when a beat cannot be stored. After
an L2 stall that returns the beats of one ID back to back, it can stay low
for about three cycles for each stream beat beyond the first two (about 20
cycles for the 9 stream reads outstanding at 32 cycles of latency, at most
about 40), and for a few cycles for segment beats of one core or descriptor
beats.

A read may return at any latency, from the cycle after its address is
accepted on. The block's function does not depend on the latency. Its
throughput is specified at an L2 latency of 32 ``clk`` cycles, which the
specification uses to size the job queues.

AHB-Lite slave
--------------

The slave decodes ``ahb_addr[11:0]`` when ``ahb_sel`` is high, ``ahb_trans``
is NONSEQ or SEQ, and ``ahb_ready`` is high. Only 32-bit transfers are
supported: a transfer of another size gets an ERROR response. An address with
no register reads zero, and a write to it is ignored with an OKAY response.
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

Writing ``START`` begins a replay at ``LIST_BASE`` with the counters and the
error log cleared. Writing ``ABORT`` stops a replay as the specification
describes. ``STATUS``, ``PARK_STATUS``, ``ERROR_LOG`` and the counters show a
snapshot from the core domain that is at most 16 ``hclk`` cycles old. While
the core domain is in reset (``CORE_RESET``), they keep the last snapshot that
it launched before the reset.

A write of ``CONTROL`` or ``PARK_MASK`` starts a crossing to the core domain.
While one is under way (``PENDING``), the next such write waits with
``ahb_readyout`` low until it completes. A write of ``CONTROL`` while the core
domain is in reset (``CORE_RESET``) gets an ERROR response and has no effect.
A ``PARK_MASK`` write then updates the register and crosses once the core
domain leaves reset.

``START`` while ``BUSY`` is ignored. ``ABORT`` while idle is ignored.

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
