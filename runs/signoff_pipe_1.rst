pie_pipe sign-off, first whole runs
===================================

The sign-off command was run whole on the routed partition (``signoff run
signoff/pie_pipe.toml -j 8``) at commit f9abbf8 with the working tree of that day, which
differed from it in the uncommitted testbench stimulus committed next.

The first run failed one check, ``structure``, on 68 unread inputs: the reserved bits
desc_rsp_data[15:10] and [127:80] of the key entry and in_tuser[63:50], which the
specification leaves unread. They are now listed under ``[[allow]]`` with that reason.
It also had no row in runs/signoff.csv, so ``record`` could not run.

The second run, with the allow list and ``--record``, gave SIGNOFF PASS. Its lines
(from the run's log, passed items and their notes)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  parasitics   3 of 3 items passed, 169 s
  PASS  electrical   13 of 13 items passed, 169 s
  PASS  corners      11 of 11 items passed, 174 s
  PASS  slack        36 of 36 items passed, 174 s
          note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
  PASS  macros       7 of 7 items passed, 185 s
  PASS  lvs          7 of 7 items passed, 201 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        6 of 6 items passed, 256 s
  PASS  crossings    2 of 2 items passed, 289 s
  PASS  routing      6 of 6 items passed, 496 s
  PASS  rtl          7 of 7 items passed, 768 s
          note: not a full proof: 16 of 18090 compare points rest on 20000 random cycles (u_guard.guard_crc_term[0], u_guard.guard_crc_term[10], u_guard.guard_crc_term[11] and 13 more)
  PASS  bench        15 of 15 items passed, 786 s
  PASS  exceptions   3 of 3 items passed, 864 s
  PASS  constrained  19 of 19 items passed, 864 s
  PASS  clocks       10 of 10 items passed, 865 s
  PASS  sdc          20 of 20 items passed, 865 s
  PASS  coverage     3 of 3 items passed, 999 s
  PASS  power        3 of 3 items passed, 1048 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  drc          3 of 3 items passed, 1228 s
          note: the deck ran on 36 of the die's 98 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 1287 s
  PASS  mutants      2 of 2 items passed, 1305 s
          note: survivor 6 (all): rtl/pie_pipe.sv:109: reset_n inverted in '!reset_n', in the logic of u_gate_check.enable
  PASS  ir           2 of 2 items passed, 1312 s
          note: static, with ideal supplies: VDD over its 57 pin shapes on M6; VSS over its 58 pin shapes on M6
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pie_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ================ ================
figure                         first run        second run
============================== ================ ================
verdict                        FAIL (structure, PASS
                               record)
setup slack, SS (ns)           0.0575           0.0575
hold slack, FF (ns)            0.0124           0.0124
clock skew (ns)                0.0153           0.0153
port skew (ns)                 0.0089           0.0089
power, full load (mW)          21.15            21.15
static IR drop (%)             0.17             0.17
placed cells                   25,360           25,360
utilization (%)                59.2             59.2
============================== ================ ================

The fakeram macros have typical timing views only, so paths that touch them, their power
and the IR drop that follows from it are estimates. ASAP7 has no LVS deck, so lvs traced
the GDS's metal to the cells' pins without device extraction.
