Phalarope-PIE integration
=========================

Phalarope-PIE is delivered as one hard block, ``pie_top``, of 209.088 x 603.072 um in
ASAP7. It converts T10 protection information for a 400 GbE RDMA NIC on sixteen 128-bit
AXI4-Stream interfaces and is programmed through a 32-bit APB4 port. The block routes its
signals on M1 to M7 and carries its own power mesh on M8 and M9, fed from bumps placed over
it. The ports, formats, registers and the outcome of requests that meet are given in the
interface document. The floorplan behind the numbers below is derived in the plan.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 46 10 12 32

   * - ports
     - edge
     - layers
     - delay left to the chip
   * - ``trn_rx0_*`` to ``trn_rx3_*`` (in), ``trn_tx0_*`` to ``trn_tx3_*`` (out)
     - west
     - M4, M6
     - 0.4 ns in and out
   * - ``dma_tx0_*`` to ``dma_tx3_*`` (in), ``dma_rx0_*`` to ``dma_rx3_*`` (out)
     - east
     - M4, M6
     - 0.5 ns in and out
   * - ``apb_*``
     - south
     - M5
     - 4.5 ns in and out
   * - ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[4:0]``,
       ``scan_out[4:0]``
     - south
     - M5
     - none
   * - ``clk``
     - west
     - M4, M6
     - none

The delays count from the mean clock arrival at the block's port registers, and the block's
timing model includes its clock insertion delay. The north edge has no pins.

West and east pins sit on slots of 0.192 um, alternating between M4 and M6. Each stream's
pins are spread along its edge around the mouth of the passage through which the stream
crosses its column, over about 40 um for one stream and about 75 um for two.

=============== ============== ================================== ==================================
passage         y (um)         west edge                          east edge
=============== ============== ================================== ==================================
south margin    0 to 12.096    ``trn_rx0`` in                     ``dma_tx0`` in
channel 1       150.336 to     ``trn_tx0`` out, ``trn_rx1`` in    ``dma_rx0`` out, ``dma_tx1`` in
                158.976
channel 2       297.216 to     ``trn_tx1`` out, ``trn_rx2`` in,   ``dma_rx1`` out, ``dma_tx2`` in
                305.856        ``clk``
channel 3       444.096 to     ``trn_tx2`` out, ``trn_rx3`` in    ``dma_rx2`` out, ``dma_tx3`` in
                452.736
north margin    590.976 to     ``trn_tx3`` out                    ``dma_rx3`` out
                603.072
=============== ============== ================================== ==================================

The south-edge pins lie below the spine, between x = 77.76 and 132.192 um.

Clocks
------

========== =========== ====================================================================
clock      frequency   requirement
========== =========== ====================================================================
``clk``    1.0 GHz     core clock. It must run while ``rst_n`` is asserted.
``pclk``   100 MHz     APB clock, asynchronous to ``clk`` with no phase relation needed.
                       It must run while ``presetn`` is asserted.
shift      100 MHz     both ``clk`` and ``pclk`` during scan shift, from the tester
========== =========== ====================================================================

The only paths between the two clocks pass through the block's own synchronizers, and the
chip needs no constraint between them beyond declaring them asynchronous.

Resets
------

Each clock domain has its own active-low reset, and either can be asserted alone at any
time. A reset is asserted asynchronously and released synchronously inside the block. It
must stay asserted for at least four cycles of its clock, with the clock running, because
the block's registers reset synchronously.

============ =================================================================================
reset        effect
============ =================================================================================
``rst_n``    flushes every pipe, clears the context valid bits, the error counters, CTRL and
             the BIST status, and keeps the key table. Input streams give ``tready`` low and
             output streams give ``tvalid`` low until it is released. Core-register accesses
             wait and are then answered with ``apb_pslverr``.
``presetn``  returns the APB side to idle and clears SCRATCH and KEY_DATA0 to KEY_DATA3.
             Traffic, keys and core registers are kept. ``apb_pready`` stays low until it is
             released.
============ =================================================================================

Test
----

The block is full scan, and each chain lies in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - port
     - use
   * - ``scan_en``
     - 1 during shift. It also opens the clock gates.
   * - ``test_mode``
     - 1 in test. The reset synchronizers are bypassed, and ``rst_n`` and ``presetn``
       reset their domains directly, so the tester must hold them inactive during shift.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - core-domain chains on ``clk``, about 11,500 flip-flops each at the planned sizes.
       Each runs through the top's own flip-flops and then one chain of each partition.
   * - ``scan_in[4]``, ``scan_out[4]``
     - the APB-domain chain on ``pclk``

The SRAMs are tested by the block's march C- BIST, started over APB:

#. Stop every input stream at a packet end, wait until STATUS shows no pipe busy, and
   disable all pipes (CTRL = 0).
#. Write 1 to BIST_CTRL.
#. Poll BIST_STATUS until bit 1 (done) is set. The test takes about 5,120 core cycles.
#. Read BIST_STATUS bit 3 (pass) and BIST_FAIL for the failing macros.

A start that is refused sets BIST_STATUS bit 2 and runs nothing. BIST leaves all SRAM words
zero, which makes all keys invalid.

Power
-----

The block has one supply, VDD, and ground, VSS. Its M8 and M9 mesh is fed from bumps at a
50 um pitch on each rail, with the two rails' bumps offset by 25 um in both directions:

========= ==================================================== ========
rail      bump sites (um)                                      count
========= ==================================================== ========
VDD       x = 17, 67, 117, 167 and y = 14 + 50j, j = 0 to 11   48
VSS       x = 42, 92, 142, 192 and y = 39 + 50j, j = 0 to 11   48
========= ==================================================== ========

The chip's bump map must place a bump of the right rail on each of these sites, each a pad
of about 16 um. They are the block's VDD and VSS pins on M9 in its LEF and the sources of
its IR analysis. Under them the M8 and M9 straps of the two rails alternate every 5 um, so
the chip's own M9 and pad layers must not cross the block.

At full load the block draws about 220 mW from 0.7 V, 0.31 A, or 6.5 mA a bump on each rail
on average, and 8.2 mA at 1.25 times full load (sign-off run ``signoff_top_8``, an estimate,
with the SRAMs at the values below).

The static IR drop of the block is at most 3% per rail at 1.25 times its full-load power,
which is 2.4% at full load. The block's partitions take 0.5% of it and the top level 1.9%,
measured from the bump sites. The chip's package and bump drop are outside this budget.

The kit's SRAM views carry only placeholder power figures, typical-only. The IR analysis
takes 5 mW for each of the 16 ``fakeram_256x64`` and 8 mW for each of the 2
``fakeram_256x128``, 96 mW in all, and every figure that rests on the SRAM views or on these
values is an estimate.

Programming
-----------

After power-up:

#. Release ``presetn`` and ``rst_n``.
#. Read ID. It returns 0x5049_4501.
#. Run BIST if it is wanted, as in section Test. BIST destroys the keys, and it must come
   before they are written.
#. For each key index in use, write KEY_DATA0 to KEY_DATA3 and then the index to KEY_WRITE.
   A KEY_WRITE answered with ``apb_pslverr`` must be repeated.
#. Enable the pipes in CTRL.
#. Start each flow with ``flow_start`` in its first packet.

The error counters can be read at any time and are cleared by a write.

A key write takes effect for lookups after it. A key must not be rewritten while a flow that
uses it is in progress, and all packets of a flow must name the same key, because the flow's
context is kept in the formats of that key. CTRL writes and KEY_WRITE are rejected while BIST runs.

After a core reset alone, the keys are kept, the pipes are disabled and all contexts are
invalid. Software enables the pipes again, and each flow restarts with ``flow_start``. A
core reset that meets BIST leaves the SRAMs partly written, and all keys must then be
written again. An access that a core reset answered with ``apb_pslverr`` must be repeated.
A key write answered that way may already have taken effect, and the entry is then wholly
old or wholly new.

After an APB reset alone, KEY_DATA0 to KEY_DATA3 must be written again before the next key
write. An access that the reset cut short may have taken effect, and it can be repeated
safely.

Hand-off views
--------------

``make handoff`` builds the hand-off views into ``build/handoff/``, one folder for each
level.

=========== =====================================================================
view        content
=========== =====================================================================
GDS         ``pie_top`` with the eight partitions merged, and ``pie_pipe`` alone.
            The SRAMs are empty cell references, since the kit's SRAM models have
            no layout.
LEF         abstracts of ``pie_top`` (``pie_top.lef``, with its bump pins on M9) and
            of ``pie_pipe``
Liberty     timing models of both levels at the slow, typical and fast corners,
            functional mode, each written in a session of its own from the
            extracted wires, with the clock's source latency left to the chip
netlist     Verilog of ``pie_top`` and ``pie_pipe``, with scan chains stitched
SPEF        extracted parasitics of ``pie_top`` and of ``pie_pipe``
SDC         constraints of each level for the functional and shift modes, the
            flow's variant and, for the partition, the view variant
=========== =====================================================================

The views are those of release 1.4: the partition of release 1.0 after its two ECOs (the
ingress gate and the context busy flag), and the top of release 1.4, laid out anew around
it with the ports, pins, pin order and outline of release 1.0. The standard cells and SRAM
models are referenced from the ASAP7 kit and are not part of the hand-off. The routed
databases stay in the build folder (``build/eco/pie_pipe/place/6_final.odb`` and
``build/r12/pie_top/place/6_final.odb``, with ``6_final.def`` beside each), and those of
release 1.0 under ``build/pie_pipe`` and ``build/pie_top``.

The partition's views have the timing of release 1.1's. Against release 1.0, the ingress
gate ECO adds 45 ps to the setup that each partition asks on ``in_tvalid`` (251 ps at the
slow corner) and 38 ps to its ``in_tready`` clock to output, so a chip that timed release
1.0's views must time these again. The top of release 1.4 has the pins of releases 1.0 to
1.3, but its own timing views, which a chip must read again.

Known limits
------------

- Every figure on a path, power or drop that touches an SRAM rests on the kit's
  typical-only SRAM views and is an estimate.
- The mutation score of the top's testbench is 25 of 30 against 26. Of the five survivors,
  one (the reset of a root gate's transfer history) is proved to change no output of the
  top. Two hold a unit clock gate open, one removes a BIST done pulse that the other engine
  of the same context store gives in the same cycle, and one needs a tracker state that no
  simulation reached, and none of these four is proved.
