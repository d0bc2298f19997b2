Release 1.1
===========

Release 1.1 was built and judged from a clean checkout with an empty build folder, on
2026-12-21. The checkout was made at commit 46d380b in a new folder, and ``make signoff``
ran at the default of 8 threads a layout step and 8 cores a sign-off run. It builds the
layouts of release 1.0 from the frozen RTL and scripts, applies the ingress gate ECO to the
routed partition (run record ``ingress_gate_eco``), writes the hand-off views of the ECO'd
levels, runs the sign-off command on the configurations ``pie_pipe-eco`` and
``pie_top-eco``, and runs the project's checks on the ECO's final netlists, DEFs and SPEFs.

================================== ============== ========================================
step                               time           result
================================== ============== ========================================
synthesis, both layouts of release 11:30 to 11:40 ``pie_pipe`` 25,360 cells, +0.047 ns
1.0, the ECO, views and hand-off                  setup (slow) and +0.012 ns hold (fast)
                                                  in the flow's reports, as in release 1.0;
                                                  ``pie_top`` 57,132 cells, +0.019 and
                                                  +0.010 ns, as in release 1.0; the ECO'd
                                                  partition 25,361 cells, +0.047 and
                                                  +0.012 ns
``pie_pipe-eco`` sign-off run      11:40 to 12:04 SIGNOFF PASS, 29 checks
``pie_top-eco`` sign-off run       12:04 to 13:30 SIGNOFF OPEN, 29 checks passed,
                                                  mutants open
project checks of the layouts,     12:04 to 13:37 all pass
beside the top's run
project checks of the reports      13:37          all pass
================================== ============== ========================================

``make signoff`` ended with exit status 0, since SIGNOFF OPEN exits 0. The whole run took
2 hours 6 minutes. For its first 25 minutes a CI trial on a clean checkout of the same
commit ran beside it at three threads a level and passed 13 of 13 steps.

The ECO found the same patch as in run record ``ingress_gate_eco``: ``u_gate_ingress.u_icg/ENA``
moved to the new enable, AND3x2, OAI21x1 and two AO21x2 cells added, the OR5x1 and two
inverters removed, 12 nets routed again by the flow.

pie_pipe-eco
------------

The sign-off run's lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 36 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  macros       7 of 7 items passed, 74 s
  PASS  size         2 of 2 items passed, 76 s
  PASS  structure    7 of 7 items passed, 94 s
  PASS  frozen       7 of 7 items passed, 147 s
  PASS  parasitics   3 of 3 items passed, 166 s
  PASS  electrical   13 of 13 items passed, 168 s
  PASS  design       14 of 14 items passed, 171 s
  PASS  slack        36 of 36 items passed, 175 s
  PASS  crossings    2 of 2 items passed, 178 s
  PASS  corners      11 of 11 items passed, 180 s
  PASS  lvs          7 of 7 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 593 s
  PASS  exceptions   3 of 3 items passed, 595 s
  PASS  constrained  19 of 19 items passed, 595 s
  PASS  clocks       10 of 10 items passed, 595 s
  PASS  sdc          20 of 20 items passed, 596 s
  PASS  routing      6 of 6 items passed, 674 s
  PASS  rtl          7 of 7 items passed, 815 s
  PASS  bench        15 of 15 items passed, 862 s
  PASS  coverage     3 of 3 items passed, 871 s
  PASS  power        3 of 3 items passed, 1022 s
  PASS  drc          3 of 3 items passed, 1152 s
  PASS  ir           2 of 2 items passed, 1207 s
  PASS  mutants      2 of 2 items passed, 1375 s
  PASS  gatesim      24 of 24 items passed, 1401 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pie_pipe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the ECO'd layout with the routed DEF of release 1.0: ports, clock
tree, placement, pins, pin order and outline with 0 changes (the three removed cells are
the configuration's ``except`` entries). Its figures against the goals of the plan (section
Ingress gate in release 1.1):

================ ====== =====
figure           value  goal
================ ====== =====
cells added      4      4
cells removed    3      3
cells resized    0      0
cells moved      0      0
nets rerouted    17     30
================ ====== =====

The sign-off command counts 17 rerouted nets where the flow's log counts 12 routed again. A
comparison of the NETS sections of the two DEFs, made for this record, finds the same 17
nets changed: the four new ones, the three that left with the removed cells, and ten others.
Why the flow's count of the nets it routed again is 12 and not 14 was not looked into.

Its other figures: setup +0.0575 ns at the slow corner, hold +0.0124 ns at the fast corner
(+0.0189 at the slow), port skew 8.9 ps, IR drop 0.17% (VDD) and 0.16% (VSS), power
21.15 mW at the typical corner in the full-load run, mutants 29 of 30 and 20 of 20 on the
patched RTL, coverage 99.8% of lines and 99.7% of branches. None of the command's mutants
fell in the changed line of the ingress unit.

pie_top-eco
-----------

The top's layout is that of release 1.0, copied unchanged; its netlist, ports and clock tree
are compared with the release's netlist by the frozen check (0 changes each). The GDS is
merged with the ECO'd partition. The sign-off run's lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 79 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  frozen       3 of 3 items passed, 110 s
  PASS  design       14 of 14 items passed, 136 s
  PASS  grid         7 of 7 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  crossings    7 of 7 items passed, 278 s
  PASS  rtl          6 of 6 items passed, 582 s
  PASS  parasitics   3 of 3 items passed, 610 s
  PASS  electrical   13 of 13 items passed, 616 s
  PASS  slack        42 of 42 items passed, 621 s
  PASS  corners      11 of 11 items passed, 622 s
  PASS  macros       11 of 11 items passed, 668 s
  PASS  bench        16 of 16 items passed, 831 s
  PASS  coverage     3 of 3 items passed, 916 s
  PASS  power        4 of 4 items passed, 1007 s
  PASS  lvs          7 of 7 items passed, 1203 s
  PASS  gatesim      24 of 24 items passed, 1378 s
  PASS  routing      6 of 6 items passed, 1502 s
  PASS  ir           2 of 2 items passed, 1894 s
  PASS  exceptions   3 of 3 items passed, 2968 s
  PASS  clocks       16 of 16 items passed, 2968 s
  PASS  constrained  19 of 19 items passed, 2969 s
  PASS  sdc          21 of 21 items passed, 2975 s
  OPEN  mutants      1 of 2 items passed, 3797 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 5177 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF OPEN pie_top-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Its figures: setup +0.0052 ns at the slow corner (``u_tx2/in_tready`` to
``g_pipe[6].u_in_slice.out_data[91]``, the ECO's longer clock-to-output of ``in_tready``),
the partitions' minimum period +0.0038 ns, hold +0.0017 ns at the fast corner, shift-mode
setup +0.2115 ns, port skew 30 ps with a mean clock arrival of 564 ps at the port registers,
IR drop 1.59% (VDD) and 1.45% (VSS), power 220.1 mW for the chip at the typical corner in
the full-load run (each partition at its own run's 21.15 mW), mutants 25 of 30 and 19 of
20, coverage 99.8% of lines and branches, throughput 494.66 Gb/s in the weaker direction,
descriptor 7 cycles, 0 DRC violations on the windows drawn. The levels check reads the
partition's report as SIGNOFF PASS.

The one open check is the mutation score of the top's testbench, the same five survivors as
in release 1.0 (0, 3, 8, 9 and 19), listed in the pending list with what was shown of each.

Project checks
--------------

The checks ran on the ECO's final netlists, DEFs and SPEFs and on the sign-off reports of
this run. Each check's last lines:

=========================== ==============================================================
check                       result
=========================== ==============================================================
``check-scan-pipe``         5,914 flops shifted, 0 wrong bits: pass
``check-scan-top``          56,609 flops shifted with the partitions, 0 wrong bits: pass
``check-xcheck``            patched RTL, 2,000 cycles, every control output known: pass
``check-xcheck-netlist``    final netlists, 2,000 cycles: pass
``check-bist-pipe``         two BIST runs, done 5,123 cycles after the start, no fail: pass
``check-bist-top``          all 18 SRAMs, 82,722 cycles: pass
``check-gates``             0 unit gate edges in 500 idle cycles after reset and 500 after
                            traffic, all 64 unit gates: pass
``check-cells``             SLVT 2.43% of the chip's cells, 91.92% of flops gated: pass
``check-channels``          widest channel 8.640 um, 0 cells in the channels: pass
``check-sram``              0 enable mismatches in the three workloads: pass
``check-power``             standard cells 125.935 mW at full load, 40.032 mW with two
                            pipes (31.79%), 12.082 mW idle (9.59%): pass
``flat-timing``             func slow setup +0.010 ns, fast hold +0.002 ns, across the
                            boundary +0.012 and +0.014 ns; shift slow setup +0.212 ns,
                            fast hold +0.002 ns: pass
``check-ir``                VDD 0.174% + 1.592%, summed at 1.25 x 2.207%; VSS 2.012%: pass
``check-ir-map``            maps of both rails at both levels: pass
=========================== ==============================================================

The flat timing reads both ECO'd layouts extracted as at sign-off. Across the partition
boundary its setup went from +0.066 ns (release 1.0, run record ``release_1_0``, section
After the release) to +0.012 ns, on the new enable's ``in_tvalid`` input.

Gain of the ECO
---------------

The unit gate check, edges of each unit gate in idle cycles of enabled pipes with the root
gates held open:

============================== ============================== ===================
gate                           release 1.0 (check-gates-bad)  release 1.1
============================== ============================== ===================
ingress, each of 8 pipes       500 and 500 edges              0 and 0
the other 7 units, each pipe   0 and 0                        0 and 0
============================== ============================== ===================

Workload power of the standard cells in mW at the typical corner, with extracted wires, from
``check-power`` of release 1.0 (run record ``release_1_0``) and of this run:

============== ========================== ==========================
workload       release 1.0                release 1.1
============== ========================== ==========================
full load      125.930 (top 31.601)       125.935 (top 31.600)
two pipes      40.032 (31.79%)            40.032 (31.79%)
idle           12.085 (9.60%)             12.082 (9.59%)
============== ========================== ==========================

By level at full load, with the SRAMs' estimates: ``pie_pipe`` 12.231 mW, ``pie_top``
38.002 mW, chip 134.976 mW (134.970 in release 1.0). The three workloads gain nothing
from the ECO, as the plan expects: at full load every ingress is busy, and in the idle and
two-pipe workloads the idle pipes' root gates are closed, so their unit gates see no clock.
The gain is in an enabled pipe left idle with its root gate open, which the unit gate check
shows as 500 fewer edges a pipe in 500 cycles.

After the run, ``make gate-power`` (commit 78157ad) measured that case on this build: the unit
gate bench's idle window of 500 cycles after traffic, with every root gate held open by the
gate override, recorded on the final netlists of release 1.0 and of the ECO, and analysed as
``check-power`` analyses the workloads (typical corner, extracted wires, every pin annotated).

============== ================ =============== ============ ============
release        unit gate edges  each pipe (mW)  top (mW)     chip (mW)
============== ================ =============== ============ ============
1.0            4,000            1.196 to 1.197  11.645       21.216
1.1 (ECO)      0                0.085 to 0.086  11.645       12.329
============== ================ =============== ============ ============

The ECO saves 1.111 mW of standard-cell power in each such pipe, 8.89 mW for the chip: the
ingress gate sits at the root of the partition's tree and clocks the ingress unit's
registers, its 16-beat FIFO among them. In normal operation a root gate closes a few cycles after its
pipe goes idle, so the saving applies while the override holds the root gates open, and in
the cycles an open root gate stays open after traffic. The measurement judges nothing; it
fails only when a step cannot run or an input is missing (seen with the release 1.0 SPEF not
yet copied to its final folder).

Bad cases
---------

``make checks-bad``, in which each check must fail on its bad input and for the stated
reason, is not part of ``make signoff``. It was run on the release build right after the
run (13:37 to 14:05) and ended with exit status 0: every bad case failed for its reason.
Among them, the unit gate check on the release 1.0 netlists and on the frozen RTL fails
with ``unit gates running in idle cycles: u_gate_ingress in 8 pipes`` (``idle_gate_edges``
8000 on the netlists: 500 after reset and 500 after traffic in each of the 8 pipes), a
stuck data bit and a stuck address bit of a context SRAM and a stuck address bit of a key
copy each fail BIST, and 200 ps more setup uncertainty gives the flat timing -0.188 ns
across the boundary.
