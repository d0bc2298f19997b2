Ingress gate ECO on the routed partition
========================================

Release 1.0 left the ingress unit's clock gate open in every idle cycle of an enabled pipe
whose root gate is open, because its enable counted ``in_tready``. The unit gate check
(``make check-gates``) holds the root gates open through CTRL's gate override and counts
each unit gate's edges in 500 idle cycles after reset and 500 after one packet per pipe.

============================== ==================== ===================
gate                           release 1.0          ECO
============================== ==================== ===================
ingress, each of 8 pipes       500 and 500 edges    0 and 0
the other 7 units, each pipe   0 and 0              0 and 0
============================== ==================== ===================

The enable now counts an accepted beat and the pin register's BIST start in place of
``in_tready`` (the plan, section Clock gating). The change is the patch ``eco/ingress_gate.patch``,
and the ECO runs on the routed database of release 1.0 (``make eco``): synthesis of the
patched copy, the patch found by ``flow/scripts/eco_patch.py``, and ``flow/scripts/pipe_eco.tcl``
on the routed database.

Finding the patch
-----------------

A resynthesis of the patched RTL moved the structure of about 2,300 of the partition's
register inputs, against the release's own synthesized netlist, so a comparison by structure
would have copied some 9,800 cells. Compared by value under biased random register and port
values, one endpoint changed, the enable of ``u_gate_ingress.u_icg``, and its new logic
reused every routed net but three.

Three layouts were made before the one kept.

============================== ========== =============== ================= ==================
patch                          cells       partition WNS   ``in_tvalid``     top's slack
                               added       (flow, SS)      setup in view     (sign-off, SS)
============================== ========== =============== ================= ==================
copy of the new logic, cells    3          -0.001 ns       not kept          not run
at the middle of their nets
same, cells between drivers     3          +0.047 ns       431 ps            -0.0525 ns
and loads
``in_tvalid`` joined last by    4          +0.047 ns       257 ps            minimum period
an OR2 on the accepted beat                                                  1017 ps, -0.017 ns
``in_tvalid`` joined last by    4          +0.047 ns       251 ps            +0.0052 ns setup,
an AO21, next drive strength                                                 +0.0017 ns hold
============================== ========== =============== ================= ==================

The second layout met timing in the partition, but the top missed setup by 52.5 ps on the
path from ``u_core_regs.pipe_enable[3]`` to ``u_rx3/in_tvalid``, where the view asked for
431 ps of setup (205 ps in release 1.0). The unit gates sit at the root of the partition's
tree, about 230 ps ahead of the registers, and the synthesized enable took ``in_tvalid``
through five gates. The patch now joins a stream input in the enable's last gate, with the
rest of the enable built from the resynthesized logic with the accepted beat held at 0
(exact constant propagation, each reduced gate matched to a cell by its truth table).
The OR2 on the routed accepted-beat net gave the partition view a minimum period of 1017 ps,
which the top's sign-off reads as a miss on every partition clock pin. The AO21 on the
buffered ``in_tvalid`` and ``in_tready`` leaves that net's loads alone and gives 996 ps.

Result
------

The kept patch adds AND3x2, OAI21x1 and two AO21x2 cells, removes the five-input OR and two
inverters that took ``in_tready`` into the enable, takes five filler cells, and routes 12
nets again (2 s of detailed routing). Every other cell is locked around legalization.

========================== ======================== ========================
figure                     release 1.0              ECO
========================== ======================== ========================
partition WNS, flow, SS    +0.047 ns                +0.047 ns
partition hold, flow, FF   +0.012 ns                +0.012 ns
view's minimum period      952.5 ps                 996.2 ps
``in_tvalid`` setup (SS)   205.3 ps                 250.9 ps
``in_tready`` clock to out 385.1 ps                 422.8 ps
========================== ======================== ========================

The sign-off figures of the partition and the top holding it are in the record of release
1.1. The sign-off command's frozen check of the partition compares it with the release 1.0
DEF, with the three removed cells listed. At the top it compares the netlist, ports and
clock tree with the release's netlist. It does not compare the top's DEF, because it refuses
a start that is byte for byte the final layout ("frozen.start is the final layout itself"),
and the top's layout is the release's, copied unchanged.

Not done: a sequential proof that the new enable never stops a clock that a register needs.
The bench, the unit gate check, the sign-off command's equivalence of the final netlist with
the patched RTL's synthesis, and the reasoning in the plan stand for it. Without the BIST term
a pipe keeps a stale chain flag across BIST (seen by a monitor in a scratch copy, once in each
pipe), but no port shows it, so no test can catch that term's loss.
