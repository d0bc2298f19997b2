Release 1.0
===========

Release 1.0 was built and judged from a clean checkout with an empty build folder, on
2026-12-21. The checkout was made at commit 79ebf86 in a new folder, and ``make signoff``
ran at the default of 8 threads a layout step and 8 cores a sign-off run. Before the
top's sign-off run started, commit 39647e7 was pulled into the checkout. It changes only
``signoff/pending`` (the hold row taken out, after ``signoff --only slack`` on this build's
top had passed), so every layout, netlist and view below is that of 39647e7 too. After
``make signoff``, ``make handoff`` wrote the views again.

================================== ============== ========================================
step                               time           result
================================== ============== ========================================
synthesis, both layouts and views  01:49 to 02:01 ``pie_pipe`` equal to ``pipe_route_5``
                                                  figure for figure, ``pie_top`` is
                                                  ``top_route_24``
``pie_pipe`` sign-off run          02:01 to 02:24 SIGNOFF PASS, 28 checks
``pie_top`` sign-off run           02:24 to 03:41 SIGNOFF OPEN, 28 checks passed,
                                                  mutants open
project checks (``make checks``)   03:41 to 04:57 all pass
``make handoff``                   04:57          views of both levels in ``build/handoff``
================================== ============== ========================================

``make signoff`` ended with exit status 0, since SIGNOFF OPEN exits 0, and so did
``make handoff``. The whole run took 3 hours 7 minutes.

For the first 26 minutes of the top's run, a CI trial on a clean checkout of commit
b0e88e2 (the same design and flow) ran beside it at three threads a level and passed 10
of 10 steps. The top's run took 77 minutes, against 59 for the whole run on
``top_route_23`` with the machine to itself.

pie_pipe
--------

The partition's layout has 25,360 placed cells, and the flow's final reports read
+0.047 ns of setup at the slow corner and +0.012 ns of hold at the fast corner. The
sign-off run's lines::

  PASS  placement    4 of 4 items passed, 36 s
  PASS  grid         7 of 7 items passed, 43 s
  PASS  macros       7 of 7 items passed, 69 s
  PASS  size         2 of 2 items passed, 78 s
  PASS  structure    7 of 7 items passed, 88 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  parasitics   3 of 3 items passed, 198 s
  PASS  electrical   13 of 13 items passed, 199 s
  PASS  corners      11 of 11 items passed, 208 s
  PASS  slack        36 of 36 items passed, 208 s
  PASS  crossings    2 of 2 items passed, 215 s
  PASS  lvs          7 of 7 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  routing      6 of 6 items passed, 613 s
  PASS  rtl          7 of 7 items passed, 925 s
  PASS  bench        15 of 15 items passed, 1038 s
  PASS  coverage     3 of 3 items passed, 1050 s
  PASS  power        3 of 3 items passed, 1097 s
  PASS  exceptions   3 of 3 items passed, 1209 s
  PASS  clocks       10 of 10 items passed, 1210 s
  PASS  constrained  19 of 19 items passed, 1209 s
  PASS  sdc          20 of 20 items passed, 1210 s
  PASS  ir           2 of 2 items passed, 1371 s
  PASS  drc          3 of 3 items passed, 1389 s
  PASS  mutants      2 of 2 items passed, 1400 s
  PASS  gatesim      24 of 24 items passed, 1402 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS pie_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +0.0575 ns (``u_strip.strip_data[40]`` to ``u_guard.guard_sum[15]``),
hold +0.0124 ns, port skew 8.9 ps at the slow corner, IR drop 0.17% (VDD) and 0.16% (VSS),
power 21.15 mW at the typical corner in the full-load run, mutants 29 of 30 and 20 of 20,
coverage 99.8% of lines and 99.7% of branches.

pie_top
-------

The top's layout has 57,132 placed cells and 0 router violations, and the flow's final
reports read +0.019 ns of setup and +0.010 ns of hold (run record ``top_route_24``). The
sign-off run's lines::

  PASS  placement    4 of 4 items passed, 75 s
  PASS  size         2 of 2 items passed, 76 s
  PASS  design       14 of 14 items passed, 83 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  grid         7 of 7 items passed, 162 s
  PASS  crossings    7 of 7 items passed, 246 s
  PASS  equiv        6 of 6 items passed, 383 s
  PASS  rtl          6 of 6 items passed, 384 s
  PASS  parasitics   3 of 3 items passed, 588 s
  PASS  electrical   13 of 13 items passed, 591 s
  PASS  slack        42 of 42 items passed, 594 s
  PASS  corners      11 of 11 items passed, 598 s
  PASS  macros       11 of 11 items passed, 824 s
  PASS  coverage     3 of 3 items passed, 960 s
  PASS  bench        16 of 16 items passed, 964 s
  PASS  power        4 of 4 items passed, 1147 s
  PASS  gatesim      24 of 24 items passed, 1188 s
  PASS  lvs          7 of 7 items passed, 1199 s
  PASS  ir           2 of 2 items passed, 1798 s
  PASS  routing      6 of 6 items passed, 1811 s
  PASS  exceptions   3 of 3 items passed, 2796 s
  PASS  clocks       16 of 16 items passed, 2797 s
  PASS  constrained  19 of 19 items passed, 2797 s
  PASS  sdc          21 of 21 items passed, 2803 s
  OPEN  mutants      1 of 2 items passed, 3556 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 4590 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN pie_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +0.0099 ns at the slow corner (``trn_tx2_tready`` to
``g_pipe[6].u_out_slice.out_data[110]``), hold +0.0017 ns at the fast corner
(``trn_rx2_tdata[15]`` to ``g_pipe[2].u_in_slice.out_data[15]``), port skew 30 ps with
a mean clock arrival of 564 ps at the port registers, IR drop 1.59% (VDD) and 1.45% (VSS)
at the bumps' 432 source points, power 220.1 mW for the chip at the typical corner in the
full-load run (each partition at its own run's 21.15 mW), mutants 25 of 30 and 19 of 20,
coverage 99.8% of lines and branches, throughput 494.66 Gb/s in the weaker direction,
descriptor 7 cycles.

The one open check is the mutation score of the top's testbench, which is in the pending
list with its survivors: none of the five changes an output that a test can see. The
figures of paths, power and drop that touch the SRAMs rest on their typical-only views
and are estimates.

Project checks
--------------

``make checks`` ran on the final netlists, DEFs and SPEFs of both levels and on the
sign-off reports of this run. Each check's last lines:

=========================== ==============================================================
check                       result
=========================== ==============================================================
``check-scan-pipe``         5,914 flops shifted, 0 wrong bits: pass
``check-scan-top``          56,609 flops shifted with the partitions, 0 wrong bits: pass
``check-xcheck``            RTL, 2,000 cycles, every control output known: pass
``check-xcheck-netlist``    final netlists, 2,000 cycles: pass
``check-bist-pipe``         two BIST runs, done 5,123 cycles after the start, no fail: pass
``check-bist-top``          all 18 SRAMs, 82,722 cycles: pass
``check-cells``             SLVT 2.43% of the chip's cells, 91.92% of flops gated: pass
``check-channels``          widest channel 8.640 um, 0 cells in the channels: pass
``check-sram``              0 enable mismatches in the three workloads: pass
``check-power``             standard cells 125.930 mW at full load, 40.032 mW with two
                            pipes (31.79%), 12.085 mW idle (9.60%): pass
``check-ir``                VDD 0.173% + 1.592%, summed at 1.25 x 2.206%; VSS 2.012%: pass
``check-ir-map``            maps of both rails at both levels: pass
``flat-timing``             func slow setup +0.017 ns, fast hold +0.010 ns, across the
                            boundary +0.043 and +0.025 ns; shift slow setup +0.212 ns,
                            fast hold +0.010 ns: pass
=========================== ==============================================================

``make checks-bad``, in which each check must fail on its bad input and for the stated
reason, was not part of this run. It was run on the release build right after it (04:58
to 05:19) and passed. Among its cases, a stuck data bit and a stuck address bit of a
context SRAM and a stuck address bit of a key copy each fail BIST. The flat timing reads the flow's own extraction of each level, which gave the top's
port-path hold up to 15 ps better than sign-off's (run record ``top_route_24``), so its
hold figures at the top's ports are the optimistic ones.

After the release
-----------------

The flat timing was then changed to read both final layouts extracted as at sign-off (the
SPEFs equal those of the sign-off runs line for line) and run again on the release build
at commit 337b9cc (``flat_timing_3``). It passes, and its figures agree with the top's
sign-off run:

======= ======= ============== ============= ================ ===============
mode    corner  setup (ns)     hold (ns)     boundary setup   boundary hold
======= ======= ============== ============= ================ ===============
func    slow    +0.010         +0.024        +0.066           +0.063
func    fast    +0.208         +0.002        +0.513           +0.014
shift   slow    +0.212         +0.019        +8.796           +0.063
shift   fast    +0.321         +0.002        +9.243           +0.014
======= ======= ============== ============= ================ ===============

Its bad case (200 ps more setup uncertainty) still fails, at -0.134 ns across the boundary.

