pie_top: port paths from registers
==================================

The sign-off timing run on the routed top of the previous RTL (``signoff_top_1``, layout
``top_route_8``) failed at the slow corner on two groups of port paths. The flow had been
working around the first group for several runs with repairs kept off the ``tvalid``
nets, and each round moved the miss without closing it.

======================================================= ========= ========================
path                                                    slack     cause
======================================================= ========= ========================
``trn_rx*_tvalid``, ``dma_tx*_tvalid`` to the root      -22 ps    an input budget of 0.4 or
gate's enable, the BIST idle check and the input                  0.5 ns ends at clock-gate
slice's load enables (31 endpoints)                               enables, which the root
                                                                  gates clock early
``u_core_reset`` first stages to ``dma_tx1_tready``     -9.5 ps   one synchronizer output
(16 outputs through an AND each)                                  gated all 16 ``tready``
                                                                  ports across the die
======================================================= ========= ========================

The first placement after the fix of these two (``top_place_8``) showed a third group:
``apb_paddr`` to ``apb_prdata`` missed by 100 ps, since the APB read multiplexer was
combinational between two 4.5 ns budgets.

Fixes in the RTL
----------------

- Input slices raise ``tready`` in the cycle after ``tvalid`` and keep it for four cycles
  after the last one, and their registers load on their own ready register. ``tvalid``
  now reaches only the D pins of a few registers.
- The root gate and the BIST idle check take a registered view of the port (``tvalid`` in
  the last three cycles), and the idle check is registered as a whole.
- The core reset is retimed twice. ``tready`` is a register output, reset one cycle ahead
  of the logic behind it.
- The APB slave registers its decode and read value in the setup phase, and
  ``apb_pready`` waits for the retimed reset (review C1).

The descriptor figures and the throughput did not move: 7 cycles, and 494.66 Gb/s in
``full_load``. The first beat after a gap of four or more cycles is accepted one cycle
later than before. The flow's hooks that kept repairs off the ``tvalid`` nets were removed.

Two faults that sign-off found on the first layouts of this RTL were mended in the same
round. Synthesis had merged the reset synchronizer's test bypass into a consensus form,
through which the crossing search saw ``rst_n`` reach 4,400 registers, and the pin's term
of the bypass is now a gate of its own. Scan stitching had left the top's four scan-output
buffers with undriven inputs, and the partitions' scan inputs wired apart from the
synthesized netlist, which failed structure, equiv and rtl.

Figures
-------

=========================== ======================== ========================
figure                      before (top_route_8)     after (top_route_10)
=========================== ======================== ========================
slow setup, sign-off        -0.022 ns, 31 endpoints  slack 42 of 42 pass
fast hold, sign-off         +0.005 ns                pass
electrical                  13 of 13                 13 of 13
flow's slow setup           -0.040 ns                +0.001 ns
cells                       56,104                   59,728
=========================== ======================== ========================

The whole sign-off run of ``top_route_11`` (``signoff_top_2``) is recorded in
``signoff_top_2.rst``.
