Release 1.4
===========

Release 1.4 mends one fault of the top's RTL and was built and judged from a clean checkout
with an empty build folder on 2026-12-23. The checkout was made at commit 674114f in a new
folder, with the locked limits beside it, and ``make signoff`` ran at the default of 8
threads a layout step and 8 cores a sign-off run.

Fault
-----

A key write cut short by an APB reset could write the cleared KEY_DATA into the key entry.
Release 1.3's core registers take no request in the 31 core cycles after a core reset, and
they read KEY_DATA0 to KEY_DATA3 only when the key write executes. A KEY_WRITE whose request
rose during that wait could therefore wait up to 31 cycles. An APB reset in that time drops
the request and clears KEY_DATA at one ``pclk`` edge, and the core's request synchronizer
still shows the request for two core cycles after it. When the wait ended in those cycles,
the core took the request and wrote the entry from the cleared registers, all zero in both
copies, so that packets on that key passed unchanged as on an invalid key.

The core registers now load KEY_DATA0 to KEY_DATA3 in the first cycle that the synchronized
request shows (``eco/key_load.patch``), within four core cycles of its rise and at least a
``pclk`` period before an APB reset can clear them, and a key write stores that copy. The
wait after a core reset, and the stale rule for a request that has been up since it, are
unchanged. The patch adds one register (the synchronized request of the cycle before) and
moves the enable of the 128 key data registers from the key write to the request's first
cycle.

Test
----

``eco/bench_key_reset.patch`` adds 273 trials to the ``apb_reset`` run. Each trial gives a
4-cycle core reset and a KEY_WRITE of key 5 set up on a ``pclk`` edge from the reset's last
cycles to 40 core cycles after it, and an APB reset of five ``pclk`` cycles that falls 0 to
45 ns after ``rst_n`` rises, in steps of 0.5 ns, at ``pclk`` phases of 3.65, 4.85 and 6.2 ns
after the rise. A packet through ``u_rx0`` and one through ``u_tx0`` then probe the entry,
which must be wholly old or wholly new, the same on both, and every phase must give both.
``make check-key-load-bad`` builds the bench with release 1.3's core registers and must see
the run fail.

========================= ==================================== ==================================
simulator                 core registers of release 1.3        patched
========================= ==================================== ==================================
four-state simulator      BENCH FAIL, 60 of 273 trials cleared BENCH PASS (89 old, 182 new)
Verilator                 BENCH FAIL, 60 of 273 trials cleared BENCH PASS
========================= ==================================== ==================================

The failing trials lie at ``presetn`` falls of 14.0 to 23.5 ns (phase 3.65 ns), 15.0 to
24.5 ns (4.85 ns) and 16.5 to 26.0 ns (6.2 ns) after ``rst_n`` rose, 20 at each phase. The
first failing line on release 1.3's core registers::

  ERROR at 15641000 ps: key 5 written with an apb reset across it: pclk phase 3.65 ns, write
  set up at t0+3.65 ns and cut short, presetn falling at t0+14.00 ns, receive copy cleared
  (packets passed unchanged), transmit copy cleared (packets passed unchanged)

With the core registers of release 1.2 the same run passes. The sweep makes the
``apb_reset`` run 84 us of simulated time longer (6,923 to 90,976 cycles), about as long as
the ``bist`` run. The other eleven runs pass on the patched RTL in both simulators.

Layouts
-------

The partition is release 1.3's: release 1.0's routed partition with the ingress gate and
context busy flag ECOs, rebuilt by the same run with the same figures. The top is
synthesized from the patched copy and laid out with the settings of release 1.2, as in
release 1.3.

============================== ================== ==================
figure                         release 1.4        release 1.3
============================== ================== ==================
synthesized cells              27,786             27,908
clock tree: leaf buffers       1,127              1,226
clock tree: depth              7 to 15            7 to 17
routed cells                   49,761             50,094
hold cells                     5,620              5,861
clock tree cells               1,356              1,405
repair buffers and logic       12,730             12,494
flow's setup, slow corner      +16 ps             +15.6 ps
============================== ================== ==================

The core registers' change is one register and the enable of the key data registers, but
the top's placement follows the whole netlist. Its tree came out with 1,127 leaf buffers,
between release 1.2's 1,070 and release 1.3's 1,226, and 49 ps earlier than release 1.3's
(mean arrival 514 ps at the slow corner, against 563 ps), so the port budgets asked less
hold: 241 fewer hold cells than in release 1.3, still 1,691 more than in release 1.2.

Run
---

================================== ============== ========================================
step                               time           result
================================== ============== ========================================
synthesis, layouts of release 1.0, 06:04 to 06:16 ``pie_pipe`` 25,361 cells after the ECOs;
the ECO, the top, views, hand-off                 ``pie_top`` 49,761 cells, +16 ps setup
                                                  (slow) and +8 ps hold (fast) in the
                                                  flow's reports
``pie_pipe-eco`` sign-off run      06:16 to 06:56 SIGNOFF PASS, 29 checks
``pie_top-r12`` sign-off run       06:56 to 08:10 SIGNOFF OPEN, 28 checks passed, mutants
                                                  and goals open
project checks of the layouts,     06:56 to 08:50 all pass
beside the top's run
project checks of the reports      08:50          all pass
================================== ============== ========================================

``make signoff`` ended with exit status 0 (``time``: 166 min 36 s). The locked limits stood
beside the checkout, and the lock check passed 2 of 2 at both levels. From 06:34 to 07:08 a
CI trial on a clean checkout of 674114f ran beside it at three threads a level and passed
15 of 15 steps. Both sign-off runs took longer than in release 1.3 (24 and 60 minutes), the
partition's because its gate-level runs of ``apb_reset`` now simulate 91 us instead of
7 us, and the top's DRC step because the CI trial and a build of the bad case's bench ran
beside it.

The partition's sign-off run::

  PASS  frozen       7 of 7 items passed, 176 s
  PASS  slack        36 of 36 items passed, 203 s
  PASS  bench        15 of 15 items passed, 1317 s
  PASS  gatesim      24 of 24 items passed, 1924 s
  PASS  mutants      2 of 2 items passed, 1961 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pie_pipe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +0.0575 ns, hold +0.0124 ns, 21.15 mW, mutants 28 of 30 and 20 of 20 with the same
two survivors (#1 and #6), frozen 7 cells added, 6 removed, 0 moved or resized, 30 nets
routed again, as in release 1.3.

The top's sign-off run::

  PASS  frozen       4 of 4 items passed, 376 s
  PASS  equiv        6 of 6 items passed, 697 s
  PASS  slack        42 of 42 items passed, 731 s
  PASS  bench        16 of 16 items passed, 851 s
  PASS  gatesim      24 of 24 items passed, 1726 s
  PASS  clocks       16 of 16 items passed, 2698 s
  OPEN  mutants      1 of 2 items passed, 3413 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 4474 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail placed_cells: 49761 (at most 45000)
  SIGNOFF OPEN pie_top-r12 (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, rebuilt, faults, record

============================== ================== ==================
figure                         release 1.4        release 1.3
============================== ================== ==================
placed cells                   49,761             50,094
synthesized cells              27,776             27,898
cell area                      7,045.2 um2        6,994.3 um2
setup, slow corner             +0.0097 ns         +0.0094 ns
hold, fast corner              +0.0073 ns         +0.0074 ns
mean clock arrival, port skew  514 ps, 44 ps      563 ps, 30 ps
IR drop, VDD and VSS           1.49%, 1.50%       1.59%, 1.44%
power, chip at typical         218.8 mW           218.6 mW
mutants                        25 of 30, 20 of 20 25 of 30, 20 of 20
============================== ================== ==================

The five surviving mutants are those of releases 1.0 to 1.3 (#0, #3, #8, #9, #19), which the
patches do not touch.

Project checks
--------------

=========================== ==============================================================
check                       result
=========================== ==============================================================
``check-scan-pipe``         5,914 flops shifted, 0 wrong bits: pass
``check-scan-top``          56,615 flops shifted with the partitions, 0 wrong bits: pass
``check-xcheck``            patched RTL, every control output known: pass
``check-xcheck-netlist``    final netlists: pass
``check-bist-pipe``         two BIST runs, done 5,123 cycles after the start: pass
``check-bist-top``          all 18 SRAMs: pass
``check-gates``             0 unit gate edges in idle cycles, all 64 unit gates: pass
``check-cells``             91.91% of flops gated, SLVT 1.6% in the partition and 2.6% at
                            the top: pass
``check-channels``          0 cells in the channels: pass
``check-sram``              0 enable mismatches in the three workloads: pass
``check-power``             standard cells 124.499 mW at full load, 39.598 mW with two
                            pipes (31.81%), 11.958 mW idle (9.60%); the top's own cells
                            30.164, 15.590 and 11.395 mW: pass
``flat-timing``             func slow setup +0.010 ns, fast hold +0.007 ns, across the
                            boundary +0.051 and +0.021 ns; shift slow setup +0.146 ns,
                            fast hold +0.006 ns: pass
``check-response``          core_reset with the response checker: pass
``check-ir``                VDD 0.174% + 1.489%, summed at 1.25 x 2.078%; VSS 2.067%: pass
``check-ir-map``            maps of both rails at both levels: pass
=========================== ==============================================================

Hold across the partition boundary in flat timing is +21 ps, above release 1.1's +14 ps,
and its pending row is gone. Setup in shift mode is +0.146 ns against +0.212 ns in release
1.1 and stays in the pending list, as do the mutation score and the placed cells.

Weaknesses of the new test
--------------------------

- The old fault shows only for ``pclk`` phases of about 3.5 to 6.5 ns after ``rst_n`` rises
  (a finer scan of phases on release 1.3's core registers failed from 3.7 to 6.1 ns and
  passed at 3.3 and 6.5 ns). The three phases of the test lie inside that range, so a shift
  of about one core cycle would take the sweep out of it.
- At each phase the fault shows at 20 of the 91 APB reset times, since the APB reset acts
  only at ``pclk`` edges and most 0.5 ns steps repeat the same case.
- A write set up inside the core reset occurs at one phase only, in the reset's first cycle
  rather than its last.
- Bits 127:80 of the entry hold no key field and are zero in both values, so a mix of old
  and new bits there would not show at the ports.
- Every write that the sweep sets up is cut short within 45 ns, so the check that an access
  answered without error leaves the new key is never reached in it.
- Phases of 0.3 and 7.2 ns, at which the fault also shows with the reset synchronizer, the
  APB side and the core registers connected alone and the phase counted from another
  reference, were not used. Counted from the rise of ``rst_n`` here, they give no fault.

After the run, ``make -j 2 checks-bad`` on the same build (08:52 to 09:39) ended with exit
status 0: each check failed on its bad input, among them the response check with release
1.0's core registers (35 failures) and the ``apb_reset`` run with release 1.3's core
registers (60 errors, the entry cleared in 60 of 273 trials).
