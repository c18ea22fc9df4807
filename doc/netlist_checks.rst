Netlist checks
==============

The sign-off command neither traces scan chains nor looks for unknown values
after reset. Two checks of the project's own cover this: a scan shift through
every chain of the netlist, and a four-state reset run. Run each from the
repository's root with make. Each prints its progress, ends with a line that
says PASSED or FAILED, and exits non-zero on a miss and on anything that it
cannot run or read.

Scan shift
----------

``make scan-check`` reads the final database and the netlist written from it
(``6_final.odb`` and ``6_final.v`` in the flow's results). To check another
stage, set ``SCAN_DB`` and ``SCAN_NETLIST``. You can write a netlist from any
database with ``read_db`` and ``write_verilog`` in OpenROAD.

The check first traces every chain in the database. It starts at each
``scan_in`` port and follows the net through buffers and inverters to a scan
input, and on from that flop's QN, until it reaches the ``scan_out`` port of
the same chain. It records each chain's length, its clock and whether it
inverts. A chain inverts the shifted bit once at each flop, because the kit's
SDFH has only QN, and once at each inverter between flops. The trace fails
when a chain forks, stops, meets a flop twice, ends on another chain's port or
runs on a clock other than its own (``clk`` for chains 0 to 15, ``hclk`` for
chain 16), and when a scan flop lies on no chain.

Icarus then simulates the netlist with ``scan_en`` high and both resets held
inactive, since the specification asks for no reset state in shift. The 16
chains on ``clk`` shift while ``hclk`` stands still, then chain 16 shifts
while ``clk`` stands still, both at 100 MHz. Each chain gets its own 64-bit
pattern, which differs from every other chain's and from itself shifted by
one bit. The check passes when each ``scan_out`` returns its chain's pattern,
inverted where the chain inverts, from the edge that equals the chain's
length in the database on, and when no chain moves while the other clock
shifts. A broken chain, two chains swapped, and a chain one flop shorter or
longer than the database says all return wrong bits.

The netlist is simulated with the kit's Verilog models of its RVT cells. The
kit models each cell only in that flavour, and the flavours differ only in
timing, so the check renames L and SL cells in a copy of the netlist. Flops
and the clock gate have their own models in ``checks/sequential_cells.v``,
which give QN a delay of 10 ps. The kit's models change QN in the time step of
the clock edge, so in a zero-delay netlist a flop with a longer clock path
takes its neighbour's new value. In a trial with the kit's models, this
happened to a flop behind 12 buffers in Icarus, and to one behind a single
clock gate in Verilator. The SRAM macro uses the testbench's model, because
Icarus cannot read the specify block of the kit's.

Verilator was tried first. Its front end took about 10 minutes and 2.5 GB,
and after 8 more minutes of C++ compilation with two jobs not one of the
model's 119 files was done, so it was stopped and the check uses Icarus. On
the placed database of run p2 (160,347 instances, 32,446 scan flops), the
check passed with these figures:

===========================  =================================================
item                         result
===========================  =================================================
chains 0 to 14 on ``clk``    2,011 flops each, inverting
chain 15 on ``clk``          1,998 flops, not inverting
chain 16 on ``hclk``         283 flops, inverting
trace of the database        11 s
Icarus compile               25 s
Icarus simulation            138 s, 2,075 ``clk`` and 347 ``hclk`` edges
whole check                  178 s, PASSED
===========================  =================================================

It was seen to fail on each of these inputs, made from that netlist or
database in ``build/``:

+----------------------------------------------+--------------------------------+
| bad input                                    | result                         |
+==============================================+================================+
| netlist with the scan input of flop 1,000 of | chain 5 wrong in 39 of 64      |
| chain 5 tied low                             | bits, first at pattern bit 2   |
+----------------------------------------------+--------------------------------+
| netlist with the scan inputs of flop 500 of  | chain 2 wrong in 64 and chain  |
| chain 2 and flop 700 of chain 9 exchanged    | 9 in 30 of 64 bits             |
+----------------------------------------------+--------------------------------+
| netlist with flop 800 of chain 12 bypassed   | chain 12 wrong in 21 of 64     |
| through an inverter, so that the chain is    | bits, first at pattern bit 1   |
| one flop short with its inversion kept       |                                |
+----------------------------------------------+--------------------------------+
| database with the scan input of the first    | trace failed, since chain 5    |
| row's flop disconnected                      | reaches no scan input after    |
|                                              | 1,000 flops and only 31,435 of |
|                                              | 32,446 scan flops lie on the   |
|                                              | chains                         |
+----------------------------------------------+--------------------------------+

Four-state reset
----------------

``make reset-check`` simulates the RTL and then the synthesized netlist
(``1_2_yosys.v`` in the flow's results) in Icarus, which is four-state, so
that every flop and SRAM word starts unknown. A four-state run of RTL is
optimistic, because an ``if`` with an unknown condition takes its else
branch, and the netlist shows what that hides. Set ``RESET_NETLIST`` empty to
check the RTL alone. Icarus 13 reads the RTL with ``-g2012``. It warns that
some ``always_comb`` processes with constant selects are made sensitive to
the whole vector, which changes no result. The netlist is simulated with the
same cell models as in the scan check.

Both resets are asserted from time 0 with both clocks running (``clk`` at
1.25 ns, ``hclk`` at 2.5 ns with an offset), and every input stays at an
idle value: no valid, every ready high, AHB-Lite idle with ``ahb_ready``
high, and ``scan_en`` low. ``rst_n`` is held for 4 ``clk`` edges and released
between edges. ``hresetn`` is held for 2 ``hclk`` edges and released just
after an ``hclk`` edge, as the fabric does. These are the shortest resets
that the specification allows. One run releases ``rst_n`` first and
``hresetn`` 10 ``hclk`` cycles later, the other run the reverse.

The check passes when no control output is unknown (X or Z) in the middle of
any of the first 48 cycles of its clock after its reset is released.

=============  ==========================================================
clock          control outputs checked
=============  ==========================================================
``clk``        ``core_cmd_valid``, ``core_cpl_ready``, ``axi_arvalid``,
               ``axi_rready``, ``cpl_valid``
``hclk``       ``ahb_readyout``, ``ahb_resp``
=============  ==========================================================

The block has no interrupt or status output. Data buses are not checked,
since they may be unknown while their valid is low, and neither is
``scan_out``, which shows the last flop of each chain in the netlist.

All four runs passed, on the RTL and on the netlist that the flow had just
synthesized from it. At the end of each window ``axi_rready`` and
``ahb_readyout`` were high and every other control output low.

===========================  =================================================
item                         result
===========================  =================================================
RTL compile and two runs     0.2 s and under 1 s a run
netlist compile              19 s
netlist runs                 22 s and 27 s
whole check                  74 s, PASSED
===========================  =================================================

It was seen to fail on these inputs, made in ``build/``:

+----------------------------------------------+--------------------------------+
| bad input                                    | result                         |
+==============================================+================================+
| copy of the RTL whose visibility reader does | ``axi_arvalid`` X in the first |
| not clear ``arvalid_q`` on reset             | 3 ``clk`` cycles after         |
|                                              | ``rst_n`` rose, in both runs   |
+----------------------------------------------+--------------------------------+
| synthesized netlist whose ``axi_arvalid``    | ``axi_arvalid`` X in all 48    |
| flop takes its own value back, with its      | ``clk`` cycles of both netlist |
| reset and load path cut                      | runs, while the RTL runs       |
|                                              | passed                         |
+----------------------------------------------+--------------------------------+
