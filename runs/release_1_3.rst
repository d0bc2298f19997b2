Release 1.3
===========

Release 1.3 mends two faults of the RTL and was built and judged from a clean checkout with
an empty build folder on 2026-12-23. The checkout was made at commit cf63dc2 in a new folder,
with the locked limits beside it, and ``make signoff`` ran at the default of 8 threads a
layout step and 8 cores a sign-off run.

Faults
------

A context read was reloaded before the packet that made it had used it. The ingress unit's
context busy flag gates the context reads, since the tracker, the guard engine and the
checker take their start fields from the context store's one read register as the reading
packet's first beat passes them. The flag was written at every dispatch
(``context_busy <= dispatched_load``), so the dispatch of a packet that reads no context (a
flow start, a packet passed unchanged, a continuation of the same flow) cleared it while the
last packet that read was still in stages 2 to 4, and the next read reloaded the register
under it. With slow outputs this gave wrong output guards, lost guard and application tag
mismatches and false error events. The flag is now set only by the dispatch of a packet
that read and cleared only by that packet's release from the checker
(``eco/context_read.patch``).

A short core reset rewrote the APB response while the APB side loaded it. The core cleared
its acknowledge in reset, found the request still up after it, took it as stale, and wrote
the refusal into the response registers two or three core cycles after leaving reset, while
the APB side, whose synchronizer still showed the acknowledge from before the reset, loaded
them 0.15 to 0.85 ns later. The core registers now take no request in the 31 cycles after a
core reset, which puts the APB side's load before any new answer at the rated clocks, and a
request counts as stale while it has been up since the reset
(``eco/core_settle.patch``).

Both fixes are patches of the frozen RTL. The partition takes its fix as a second functional
ECO on the routed partition of release 1.0, in the same run as the ingress gate's. The top's
fix adds registers, so the top is laid out anew with the settings of release 1.2 around the
ECO'd partition, with the ports, pins, pin order and outline of release 1.0.

Tests
-----

Both tests are patches of the locked testbench. ``eco/bench_context_read.patch`` adds the
two reported sequences and four variants to the ``splits`` run, on all eight pipes with each
output taking one beat in eight or twelve, against the reference model.
``eco/bench_core_response.patch`` adds 84 core-register reads with core resets of 4 to 16
cycles swept across them to the ``core_reset`` run, and a checker bound into the APB side
(``tb/pie_response_check.sv``) that fails a run when the response registers changed less
than a ``pclk`` period before the APB side loads them. The sign-off command's bench may not
reach inside the design, so the checker runs only in the project's own simulations
(``make check-response``). Run on the RTL of release 1.2 and on the patched RTL, in
Verilator and in the four-state simulator:

========================= ======================================= ==================
test                      RTL of release 1.2                      patched RTL
========================= ======================================= ==================
splits, new sequences     60 errors (form 1 on 8 of 8 pipes,      pass
                          form 2 on 4 of 8, variants on 8 of 8)
core_reset with checker   35 failures, 25 of them in the new      pass
                          sweep, 10 in the key-write reset sweep
core_reset, no checker    pass (28 answers, 56 refusals)          pass (56, 28)
========================= ======================================= ==================

A failing line of each, on the RTL of release 1.2::

  ERROR at 6138000 ps: u_rx0 packet 669 beat 0 of 0: tuser 00033c01, expected 00003c01
  BENCH FAIL: apb response changed at 30368.500 ns and loaded at 30378.370 ns

The added stimulus makes the twelve runs 4.1 us (splits) and 15.3 us (core_reset) of
simulated time longer.

Layouts
-------

The partition's ECO rebuilds the ingress gate's enable and the context busy flag's next
state on the routed partition of release 1.0: 2 endpoints changed, 7 cells added, 6 removed,
10 filler cells taken, 0 cells moved or resized, 30 nets routed again (the frozen check's
figures, against bounds of 7, 6, 0, 0 and 55 derived in the plan). The clock insertion delays
in its timing views equal release 1.1's to 0.1 ps.

The top is synthesized from the patched copy (27,908 cells against 27,788 in release 1.2) and
laid out with the settings of release 1.2. To tell the layout's own spread from the change,
release 1.2's top was built again on this machine from commit af4466a (``make top-r12``): it
gave 48,119 routed cells and +56.0 ps of setup in the flow's report, figure for figure as in
run record release_1_2.

============================== ================== ==================
figure                         release 1.3        release 1.2 again
============================== ================== ==================
synthesized cells              27,908             27,788
clock tree: leaf buffers       1,226              1,070
clock tree: depth              7 to 17            6 to 13
tree builder's latency         340 to 601 ps      301 to 560 ps
routed cells                   50,094             48,119
hold cells                     5,861              3,929
on input slices                3,942              3,348
on output slices               505                127
ahead of the partitions' pins  941                80
clock tree cells               1,405              1,237
repair buffers and logic       12,494             12,729
flow's setup, slow corner      +15.6 ps           +56.0 ps
============================== ================== ==================

The core registers' change is 5 registers and their logic, but the top's placement follows
the whole netlist, and the tree builder clustered the same 9,306 registers into 1,226 leaves
instead of 1,070, three levels deeper and 40 ps later. The port budgets count from the mean
clock arrival, and with 5% derates on both clock paths a later tree asks more hold of every
port path (hold cells counted by the endpoints they lead to). Those cells then cost setup on
the ``tready`` paths into the output slices, where the worst path ends in a hold cell
(``trn_tx0_tready`` to ``g_pipe[4].u_out_slice.out_data[59]``, +15.6 ps in the flow).

Run
---

================================== ============== ========================================
step                               time           result
================================== ============== ========================================
synthesis, layouts of release 1.0, 00:14 to 00:35 ``pie_pipe`` 25,361 cells after the ECOs;
the ECO, the top, views, hand-off                 ``pie_top`` 50,094 cells, +15.6 ps setup
                                                  (slow) and +8.6 ps hold (fast) in the
                                                  flow's reports
``pie_pipe-eco`` sign-off run      00:35 to 00:59 SIGNOFF PASS, 29 checks
``pie_top-r12`` sign-off run       00:59 to 01:59 SIGNOFF OPEN, 28 checks passed, mutants
                                                  and goals open
project checks of the layouts,     00:59 to 02:27 all pass
beside the top's run
project checks of the reports      02:27 to 02:28 all pass
================================== ============== ========================================

``make signoff`` ended with exit status 0 (``time``: 133 min 34 s). The locked limits stood
beside the checkout, and the lock check passed 2 of 2 at both levels. For its first 29
minutes a CI trial on a clean checkout of cf63dc2 ran beside it at three threads a level and
passed 15 of 15 steps.

The partition's sign-off run::

  PASS  frozen       7 of 7 items passed, 117 s
  PASS  slack        36 of 36 items passed, 134 s
  PASS  bench        15 of 15 items passed, 1020 s
  PASS  mutants      2 of 2 items passed, 1193 s
  PASS  gatesim      24 of 24 items passed, 1200 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pie_pipe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +0.0575 ns, hold +0.0124 ns and 21.15 mW, as in release 1.1. Mutants 28 of 30 and 20
of 20 (release 1.1: 29 of 30), with two survivors: a bit of the in-flight context number
in the ingress unit's hazard check inverted (#1) and the reset term of the checker's unit
clock gate inverted (#6).

The top's sign-off run::

  PASS  equiv        6 of 6 items passed, 167 s
  PASS  slack        42 of 42 items passed, 197 s
  PASS  frozen       4 of 4 items passed, 221 s
  PASS  bench        16 of 16 items passed, 527 s
  PASS  gatesim      24 of 24 items passed, 1222 s
  PASS  clocks       16 of 16 items passed, 1853 s
  OPEN  mutants      1 of 2 items passed, 2784 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 3512 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail placed_cells: 50094 (at most 45000)
  SIGNOFF OPEN pie_top-r12 (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, rebuilt, faults, record

============================== ================== ==================
figure                         release 1.3        release 1.2
============================== ================== ==================
placed cells                   50,094             48,119
synthesized cells              27,898             27,778
cell area                      6,994.3 um2        7,092.9 um2
setup, slow corner             +0.0094 ns         +0.0442 ns
hold, fast corner              +0.0074 ns         +0.0081 ns
mean clock arrival, port skew  563 ps, 30 ps      501 ps, 38 ps
IR drop, VDD and VSS           1.59%, 1.44%       1.55%, 1.42%
power, chip at typical         218.6 mW           219.4 mW
mutants                        25 of 30, 20 of 20 25 of 30, 19 of 20
============================== ================== ==================

The worst setup path runs from ``dma_rx0_tready`` to ``g_pipe[0].u_out_slice.out_data[133]``,
the worst hold path from ``g_pipe[6].u_out_slice.spare_data[111]`` to
``g_pipe[6].u_out_slice.out_data[111]``. The five surviving mutants are those of releases 1.0
to 1.2 (#0, #3, #8, #9, #19), which the patches do not touch.

Project checks
--------------

=========================== ==============================================================
check                       result
=========================== ==============================================================
``check-scan-pipe``         5,914 flops shifted, 0 wrong bits: pass
``check-scan-top``          56,614 flops shifted with the partitions, 0 wrong bits: pass
``check-xcheck``            patched RTL, every control output known: pass
``check-xcheck-netlist``    final netlists: pass
``check-bist-pipe``         two BIST runs, done 5,123 cycles after the start: pass
``check-bist-top``          all 18 SRAMs: pass
``check-gates``             0 unit gate edges in idle cycles, all 64 unit gates: pass
``check-cells``             91.92% of flops gated, SLVT 1.6% in the partition and 3.5% at
                            the top: pass
``check-channels``          0 cells in the channels: pass
``check-sram``              0 enable mismatches in the three workloads: pass
``check-power``             standard cells 124.282 mW at full load, 39.645 mW with two
                            pipes (31.90%), 11.971 mW idle (9.63%); the top's own cells
                            29.946, 15.637 and 11.408 mW: pass
``flat-timing``             func slow setup +0.009 ns, fast hold +0.007 ns, across the
                            boundary +0.062 and +0.011 ns; shift slow setup +0.143 ns,
                            fast hold +0.007 ns: pass
``check-response``          core_reset with the response checker: pass
``check-ir``                VDD 0.174% + 1.587%, summed at 1.25 x 2.201%; VSS 2.002%: pass
``check-ir-map``            maps of both rails at both levels: pass
=========================== ==============================================================

Against release 1.2 the top keeps its outline, pins and timing closure, but its margins are
smaller: setup +9.4 ps against +44.2 ps, 1,975 more routed cells (the goal of 45,000 stays
open) and 1,932 more hold cells, for the reasons given under Layouts. Hold across the
partition boundary in flat timing is +11 ps (release 1.1: +14 ps) and setup in shift mode
+0.143 ns (release 1.1: +0.212 ns), both still in the pending list.

Weaknesses of the new tests
---------------------------

- The sign-off command's bench cannot see the response fault, since both outcomes are legal
  at the ports in zero-delay simulation. Only the project's checker, which copies the APB
  side's load condition from the RTL, catches it.
- Form 2 of the context case catches the fault on 4 of 8 pipes. On the other four the key
  arbiter's order delays the second read by two cycles, past the stage that takes the start
  state.
- The context cases depend on timing. Nothing at the ports shows that the second read fell
  inside the window; the bench checks from the model only which packets read. They show a
  swapped context only where the two contexts differ.
- The 16-cycle reset collides with the old RTL at one start offset only, with 0.87 ns of
  margin, so a change of clock phase could move it out of the sweep.

After the run, ``make -j 2 checks-bad`` on the same build (02:28 to 03:09) ended with exit
status 0: each check failed on its bad input, among them the response check with release
1.0's core registers (35 failures, ``BENCH FAIL: apb response changed at 23019.500 ns and
loaded at 23028.370 ns``), a stuck data bit and stuck address bits of an SRAM failing BIST
on the new top's netlist, and flat timing on a slowed copy (``boundary_setup_ns -0.138 is
negative``).
