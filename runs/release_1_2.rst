Release 1.2
===========

Release 1.2 was built and judged from a clean checkout with an empty build folder, on
2026-12-21 and 22. The checkout was made at commit 9cc3758 in a new folder, and ``make
signoff`` ran at the default of 8 threads a layout step and 8 cores a sign-off run. It
builds the partition of release 1.1 (the layout of release 1.0 and the ingress gate ECO on
it), the new top around it from its own synthesis (``flow/pie_top_r12``, run records
``top_area_1`` and ``top_area_2``) and the top of release 1.0 as the start of the new top's
frozen check, writes the hand-off views, runs the sign-off command on ``pie_pipe-eco`` and
``pie_top-r12``, and runs the project's checks on the final netlists, DEFs and SPEFs.

================================== ============== ========================================
step                               time           result
================================== ============== ========================================
synthesis, the partition and its   23:13 to 23:34 ``pie_pipe`` 25,361 cells after the ECO,
ECO, both tops, views and hand-off                as in release 1.1; ``pie_top`` of
                                                  release 1.2 48,119 cells, +56.0 ps setup
                                                  (slow) and +8.7 ps hold (fast) in the
                                                  flow's reports
``pie_pipe-eco`` sign-off run      23:34 to 23:58 SIGNOFF PASS, 28 checks
``pie_top-r12`` sign-off run       23:58 to 01:16 SIGNOFF OPEN, 27 checks passed, mutants
                                                  and goals open
project checks of the layouts,     23:58 to 01:21 all pass
beside the top's run
project checks of the reports      01:21 to 01:22 all pass
================================== ============== ========================================

``make signoff`` ended with exit status 0, since SIGNOFF OPEN exits 0. The whole run took
2 hours 9 minutes (``time``: 128 min 56 s). For its first 31 minutes a CI trial on a clean
checkout of 308db44 ran beside it at three threads a level and passed 15 of 15 steps.

The folder of the checkout had no locked limits beside it, so the lock check of both
sign-off runs had nothing to compare (not applicable). Run afterwards on the same checkout
with the locked limits beside it (``--only lock``), it passed 2 of 2 at both levels.

pie_pipe-eco
------------

The partition is release 1.1's, rebuilt figure for figure: SIGNOFF PASS with the same
figures (setup +0.0575 ns, hold +0.0124 ns, 25,361 cells, IR 0.17% and 0.16%, power
21.15 mW, mutants 29 of 30 and 20 of 20)::

  PASS  frozen       7 of 7 items passed, 137 s
  PASS  slack        36 of 36 items passed, 161 s
  PASS  mutants      2 of 2 items passed, 1345 s
  PASS  ir           2 of 2 items passed, 1466 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pie_pipe-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

pie_top-r12
-----------

The sign-off run's lines::

  PASS  placement    4 of 4 items passed, 90 s
  PASS  size         2 of 2 items passed, 91 s
  PASS  structure    7 of 7 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 214 s
  PASS  electrical   13 of 13 items passed, 217 s
  PASS  grid         7 of 7 items passed, 224 s
  PASS  slack        42 of 42 items passed, 229 s
  PASS  corners      11 of 11 items passed, 238 s
  PASS  design       14 of 14 items passed, 256 s
  PASS  crossings    7 of 7 items passed, 262 s
  PASS  frozen       4 of 4 items passed, 304 s
  PASS  rtl          6 of 6 items passed, 525 s
  PASS  bench        16 of 16 items passed, 695 s
  PASS  macros       11 of 11 items passed, 777 s
  PASS  power        4 of 4 items passed, 820 s
  PASS  coverage     3 of 3 items passed, 873 s
  PASS  gatesim      24 of 24 items passed, 913 s
  PASS  lvs          7 of 7 items passed, 1149 s
  PASS  ir           2 of 2 items passed, 1296 s
  PASS  routing      6 of 6 items passed, 1339 s
  PASS  exceptions   3 of 3 items passed, 2546 s
  PASS  clocks       16 of 16 items passed, 2547 s
  PASS  constrained  19 of 19 items passed, 2548 s
  PASS  sdc          21 of 21 items passed, 2553 s
  OPEN  mutants      1 of 2 items passed, 3400 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 4630 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail placed_cells: 48119 (at most 45000)
  SIGNOFF OPEN pie_top-r12 (not signed off): 27 passed; open: mutants, goals; not applicable: lock, antenna, rebuilt, faults, record

Its figures, against those of release 1.1's top (``pie_top-eco`` in run record
``release_1_1``):

============================== ================== ==================
figure                         release 1.2        release 1.1
============================== ================== ==================
placed cells                   48,119             57,132
synthesized cells              27,778             31,298
cell area                      7,092.9 um2        7,722.3 um2
setup, slow corner             +0.0442 ns         +0.0052 ns
hold, fast corner              +0.0081 ns         +0.0017 ns
setup in shift mode            +0.1367 ns         +0.2115 ns
mean clock arrival, port skew  501 ps, 38 ps      564 ps, 30 ps
IR drop, VDD and VSS           1.55%, 1.42%       1.59%, 1.45%
power, chip at typical         219.4 mW           220.1 mW
mutants                        25 of 30, 19 of 20 25 of 30, 19 of 20
DRC violations                 0                  0
============================== ================== ==================

The worst setup path runs from ``dma_rx3_tready`` to ``g_pipe[3].u_out_slice.out_data[158]``,
the worst hold path from ``g_pipe[4].u_in_slice.spare_data[198]`` to the scan input of
``g_pipe[4].u_in_slice.out_data[174]``. In shift mode the worst setup path is the test
bypass of ``presetn`` to ``apb_pslverr``, bounded by 5 ns. The frozen check finds 0 changes
of the ports, pins, pin order and outline against release 1.0's top. The goal of 45,000
placed cells and the mutation score are the two open items, both in the pending list. The
power figure counts the SRAMs at the specification's estimates.

Project checks
--------------

=========================== ==============================================================
check                       result
=========================== ==============================================================
``check-scan-pipe``         5,914 flops shifted, 0 wrong bits: pass
``check-scan-top``          56,609 flops shifted with the partitions, in chains stitched in
                            the order of the tree, 0 wrong bits: pass
``check-xcheck``            patched RTL, 2,000 cycles, every control output known: pass
``check-xcheck-netlist``    final netlists, 2,000 cycles: pass
``check-bist-pipe``         two BIST runs, done 5,123 cycles after the start, no fail: pass
``check-bist-top``          all 18 SRAMs, 82,722 cycles: pass
``check-gates``             0 unit gate edges in idle cycles, all 64 unit gates: pass
``check-cells``             SLVT 1.72% of the chip's cells (2.3% at the top), 91.92% of
                            flops gated: pass
``check-channels``          widest channel 8.640 um, 0 cells in the channels: pass
``check-sram``              0 enable mismatches in the three workloads: pass
``check-power``             standard cells 125.103 mW at full load, 39.541 mW with two
                            pipes (31.61%), 11.823 mW idle (9.45%); the top's own cells
                            30.768, 15.532 and 11.260 mW against 31.600, 16.023 and
                            11.518 mW in release 1.1: pass
``flat-timing``             func slow setup +0.045 ns, fast hold +0.008 ns, across the
                            boundary +0.071 and +0.012 ns; shift slow setup +0.137 ns,
                            fast hold +0.008 ns: pass
``check-ir``                VDD 0.174% + 1.554%, summed at 1.25 x 2.159%; VSS 1.970%:
                            pass
``check-ir-map``            maps of both rails at both levels: pass
=========================== ==============================================================

Against release 1.1, every slack of the sign-off runs and of flat timing is higher but two.
Hold across the partition boundary, on paths from a partition's output to a top register,
is +12.1 ps against +14 ps, since the top's routed hold repair now keeps 3 ps and its last
check 6 ps, where release 1.1 kept 10 ps at both. Setup in shift mode is +0.137 ns against
+0.212 ns, on the reset bypass of test mode to the APB outputs. Both stand in the pending
list and the README.

After the run, ``make checks-bad`` on the same build (01:29 to 01:53) ended with exit status
0: each check failed on its bad input, among them a stuck data bit and stuck address bits of
an SRAM failing BIST on the new top's netlist, and flat timing on a slowed copy
(``boundary_setup_ns -0.129 is negative``).
