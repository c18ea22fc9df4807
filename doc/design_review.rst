Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and read again later for hazards between units. Each row below is a fault that
was shown with a failing case, the fix that the specification now carries, and
the testbench run or flow run that covers it. The status column says whether
that run exists and what it gave. It is updated with every run that changes
it.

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
     - not yet run
   * - R2
     - The fetch budget left out descriptors, headers and partly used beats, so full throughput was out of reach.
     - serious
     - One beat per tile-job as fetched, all shares included, with back-to-back segments sharing beats.
     - ``workload`` (all three figures in one steady window)
     - not yet run
   * - R3
     - A pass of E draws leaves no entry for the next pass, so the pipe drains at every pass boundary.
     - serious
     - A pass holds at most E/2 draws. A longer header is replay error 1.
     - ``workload`` across passes, ``errors`` (code 1)
     - not yet run
   * - R4
     - Tile 5 of pass P on a busy core and of pass P+1 on an idle core renders P+1 first.
     - serious
     - Tile affinity: a bin goes to the core that holds an unfinished bin of its tile.
     - ``dependencies`` (repeated tiles, skewed core latencies), message model
     - not yet run
   * - R5
     - Nothing bounds the 512-record window, so a slow head lets a new record overwrite an old one, or parsing blocks R and deadlocks.
     - serious
     - Sequence numbers are reserved for a whole bin before its stream is read. Only stream reads wait for space.
     - ``backpressure`` (one core slow past 512 records, ``cpl_ready`` low), message model
     - not yet run
   * - R6
     - A draw with no records never retires, and a wrong tile count hangs or retires early.
     - serious
     - Retirement follows the parser's own count and the end of the pass. The tile count is only checked.
     - ``errors`` (code 6), ``dependencies`` (culled draws)
     - not yet run
   * - R7
     - A gated entry whose enable flop starts at 0 gets no edge during reset and blocks the replay.
     - serious
     - Every gate enable is forced on while its domain's reset is asserted.
     - ``core_reset``, ``ahb_reset``, gate-level runs from random starts, four-state run
     - not yet run
   * - R8
     - A core parked before its bin's records arrive counts as drained, its clock stops and the records are lost.
     - serious
     - Drained also needs nothing reserved or in flight. The distributor chooses a core only the cycle after its gate opens.
     - ``park``
     - not yet run
   * - R9
     - The register file held in reset by a synchronizer loses the first write after ``hresetn`` rises.
     - serious
     - ``hresetn`` is used directly as a synchronous reset and ``ahb_readyout`` is high in reset.
     - ``ahb_reset`` (access in the first cycle after reset)
     - not yet run
   * - R10
     - ``hresetn`` alone clears the park mask in mid-replay.
     - minor
     - The core domain keeps its own copy of every setting, changed only by the crossing.
     - ``ahb_reset`` with cores parked
     - not yet run
   * - R11
     - The edge channel beside the SRAM column is too narrow for a slice and two cores' port registers.
     - serious
     - The SRAM column stands 22 um from the left edge.
     - trial placement (density and congestion    n of the edge channel)
     - ot yet run
   * - R12
     - At partial load the R path and reorderer gates never close, so partial power is near half of full.
     - serious
     - Beat-by-beat R gate, gates on the AR side, descriptor store, reorderer and register file.
     - power ratio script on ``idle`` and ``partial``
     - not yet run
   * - R13
     - Each SRAM input needs hold buffers that no budget held.
     - minor
     - SRAM clock pins leave the macro tree, balanced with their wrapper registers. Buffers counted at the first placed run.
     - trial placement (hold buffer count), hold at FF
     - not yet run
   * - R14
     - The head latency left out the port and transport registers.
     - minor
     - One transport stage, and the head bypass.
     - ``latency`` (``head_latency_cycles`` at most 7)
     - not yet run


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
     - not yet run
   * - R16
     - A whole bin goes to one core, so with 24-record bins the other cores starve and throughput falls to about a third.
     - serious
     - Sequence ranges are allocated per bin in bin order, and the streams of up to eight bins are read in rotation.
     - ``workload`` (24-record bins)
     - not yet run
   * - R17
     - ``hresetn`` in the cycle after a start clears the configuration while the core domain copies it.
     - serious
     - The crossing's launch registers are not cleared by ``hresetn`` and are reloaded only when the crossing is idle. The same holds for status data under ``rst_n``.
     - ``ahb_reset`` (reset right after a ``START``)
     - not yet run
   * - R18
     - A one-beat write buffer reserved before the AR allows one segment read per core per 36 cycles.
     - serious
     - Only ring words are reserved before the AR. A skid buffer on R takes bunched beats, and ``axi_rready`` falls when a beat cannot move.
     - ``workload``, ``backpressure``
     - not yet run
   * - R19
     - An error reported while the bus is idle reaches a gated register file with no clock edge and is lost.
     - serious
     - Every event from the crossing also opens the register file's gate, and is acknowledged only after it is captured.
     - ``errors`` (status read after an error raised with the bus idle)
     - not yet run

