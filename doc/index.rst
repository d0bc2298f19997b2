Phalarope-PIE documents
=======================

Phalarope-PIE converts T10 protection information between the wire and memory formats of a
400 GbE RDMA NIC, in ASAP7 at 1.0 GHz. Its documents are these.

============================= ===============================================================
document                      contents
============================= ===============================================================
Phalarope-PIE interface       ports, stream rules, formats, key entry, conversion rules,
                              register map and the outcome of requests that meet
Phalarope-PIE plan            the specification of ``pie_top`` and ``pie_pipe``, with the
                              floorplan, clocking and budgets
Constraints                   clocks, port budgets and timing exceptions of both levels
Phalarope-PIE integration     pins, clocks, resets, test, power, programming and hand-off
                              views
Phalarope-PIE design review   the review findings, their fixes and the runs that cover them
============================= ===============================================================
