Flat timing of the final layouts
================================

``make flat-timing`` on the final netlists and extracted wires of ``pipe_route_5`` and
``top_route_14`` (inputs of 95b85e1), four sessions, the same script as
``flat_timing_1``. Every loaded net was annotated, eight partition copies each with its own
SPEF, and no slack was negative.

====== ====== ========= ========= ================== =================
mode   corner setup     hold      boundary setup     boundary hold
====== ====== ========= ========= ================== =================
func   slow   +0.014 ns +0.013 ns +0.030 ns          +0.042 ns
func   fast   +0.213 ns +0.007 ns +0.494 ns          +0.018 ns
shift  slow   +0.215 ns +0.013 ns +8.760 ns          +0.042 ns
shift  fast   +0.324 ns +0.007 ns +9.224 ns          +0.018 ns
====== ====== ========= ========= ================== =================

At the slow corner in functional mode the worst path across the boundary runs from a
partition's ``in_tready`` register into the top's input slice (+29.6 ps); top to partition
is +134.9 ps, and inside each copy +47.6 ps, as when the partition is timed alone. The
worst flat path is in the top (+13.7 ps). Hold inside the copies is +24.4 ps at slow and
no worse than the partition's own +12.4 ps at fast.

.. code-block:: text

   top register to partition register: setup 134.862 ps, hold 41.835 ps
   partition register to top register: setup 29.578 ps, hold 66.860 ps
   partition to partition through the top: setup 187.048 ps, hold 202.838 ps
   endpoints in u_rx0: setup 47.599 ps, hold 24.393 ps
   all paths: setup 13.688 ps, hold 13.142 ps

The typical corner and minimum pulse width were not run.
