pie_top: whole sign-off run of the final layout
===============================================

``signoff run signoff/pie_top.toml -j 10 --record`` on ``top_route_14`` (inputs of
95b85e1; the bench's lone-beat case then covered two pipes) took 72 minutes, most of them in
the DRC deck. It ended in SIGNOFF FAIL with 26 checks passed and three failed, each now in
``signoff/pending``. It wrote the top's rows into ``runs/signoff.csv``.

========================= ============================================================
check                     result
========================= ============================================================
slack                     pass (42 items): setup +0.006 ns, hold +0.005 ns
clocks, corners, sdc,     pass
constrained, exceptions
equiv, rtl                pass: the partitions' scan inputs are wired as synthesized
crossings, structure      pass
gatesim, bench, coverage  pass
lvs, drc, routing, grid   pass (DRC: 257 of 1,281 windows; 14 rules that stock blocks
                          break are not judged)
power                     pass: 222.0 mW at full load, each partition with its own run
levels, goals             pass
ir                        fail: VDD 1.64% passes, VSS 2.23% against 1.9%
electrical                fail: two output nets of dma_rx0 at 0.41 and 0.36 ns slew
mutants                   fail: 25 of 30 against 85%
========================= ============================================================

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1759 s
           fail drop/VSS: 2.2296 % (at most 1.9), 15.6 mV at load_slew5807 (7.128, 153.9)
   FAIL  electrical   7 of 13 items passed, 304 s
           fail slew/func/SS: 2 pins over; worst rebuffer12188/A 0.4126 ns (at most 0.32),
           rebuffer12342/A 0.3642 ns (at most 0.32)
   SIGNOFF FAIL pie_top (not signed off): 26 passed; failed: mutants, ir, electrical

Against ``signoff_top_2`` the bump and strap changes took VDD from 3.88% to 1.64% and VSS
from 5.03% to 2.23%, and the scan order closed equiv and rtl. The VSS drop sits at the west
strip's channel mouths, where the partition grid's halo cuts the M5 pair beside the
receive column; the trial without that halo did not route (``top_route_13``). The two slew
misses came with this routing and were not in ``top_route_11``; an ECO that buffers the
two nets on the routed database is the next step and was not run. Of the five mutants that
survive, one drops the reset of a shift register that clears itself during every reset,
two hold a unit clock gate open and change power only, and two were listed before.

A run of ``--only lock,mutants`` with the pending rows gave SIGNOFF PARTIAL (``open:
mutants``), as CI sees it.
