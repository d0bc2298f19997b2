pie_top: first whole sign-off run
=================================

``signoff run signoff/pie_top.toml -j 6`` on the layout of ``top_route_11`` (RTL of
541c92b) took 105 minutes, 100 of them in the DRC deck. It ended in SIGNOFF FAIL with 24
checks passed.

========================= ============================================================
check                     result
========================= ============================================================
slack                     pass (42 items): setup +0.019 ns at slow, hold +0.003 ns at fast
electrical, clocks        pass
crossings, structure      pass
lvs, drc                  pass (DRC: 257 of 1,281 windows, 14 rules that stock blocks
                          break left unjudged)
gatesim, bench            pass
power                     pass: 221.2 mW, each partition with the 21.15 mW of its own run
equiv, rtl                fail: 20 of 3,070 partition inputs differ from the netlists
ir                        fail: VDD 3.88%, VSS 5.03% against 1.9%
mutants                   fail: 25 of 30 (83.3%) against 85%
coverage                  error: the bench's BIST run failed on a test that was then
                          being written
record                    error: no row for pie_top in runs/signoff.csv
========================= ============================================================

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2558 s
           fail drop/VDD: 3.88 % (at most 1.9), 27.2 mV at load_slew4684 (205.038, 450.09)
           fail drop/VSS: 5.0327 % (at most 1.9), 35.2 mV at max_length3626 (7.236, 159.3)
   FAIL  equiv        5 of 6 items passed, 668 s
           fail macros: 20 of 3070 macro inputs differ from the synthesised netlist:
           u_tx3/scan_in[0], u_tx3/scan_in[1], u_tx3/scan_in[2], u_tx3/scan_in[3], ...

Causes and fixes
----------------

- equiv and rtl: scan stitching put the top's own flops between ``scan_in`` and the first
  partition and chained the partitions by place, so the scan inputs of five partitions were
  driven by other nets than in the synthesized netlist. Stitching now keeps the partitions
  in the order in which the RTL chains them, right behind the scan inputs, with the top's
  flops after them. equiv then passed on the next layout.
- ir: the worst drops lay along single 1.6 um M8 and M9 straps, at 0.4 ohm a square, and
  at the channel mouths in the edge strips. Each rail's strap became a bundle of five under
  its bumps, and each bump a 16 um pad fed along the middle strap. On that layout VDD
  passed and VSS read 2.23% at the west edge strip's channel mouths (x 7.1 um), where the
  partition grid's halo had cut the M5 pair beside the receive column, so the cells there
  drew their ground current through about 4 um of M1 rail. Taking the halo off the
  partitions' outer edges (``top_route_13``) brought that M5 pair back, but the router then
  left 27 violations after 17 rounds at the same channel mouths, where the streams turn into
  the channels and the pair took their M5 tracks. The halo was put back, and VSS stays open
  at 2.23%.
- mutants: the survivor that counts against the bar removes the root gate's three cycles
  after a transfer. No run reaches a transfer with nothing else holding the gate open, and
  a case is being added to the bench.
