First synthesis of pie_pipe and pie_top
=======================================

Both levels were synthesized at full size from the present RTL (``make synth-pipe``,
``make synth-top``) at the slow corner with the LVT, RVT and SLVT cells, against the
functional-mode constraints and a late cell derate 5% beyond them. The top was timed
with a view of the synthesized partition, and the netlists were proved equal to the
RTL (``make eq-pipe`` with the synthesized netlist and with the placed one, and
``make eq-top``). Cells are counted with the inverters that the QN-only flip-flops
need and without the SRAM macros.

================================ ================= ================= ============
figure                           pie_pipe, depth 4 pie_pipe, depth 8 pie_top
================================ ================= ================= ============
cells                            20,727            22,104            31,318
flip-flops                       6,271             6,982             9,242
standard-cell area (um2)         3,486             3,791             4,655
flip-flops behind a clock gate   99.9%             99.9%             54.8%
clock gates (inferred and own)   900               1,006             762
SLVT share of cells              2.5%              2.4%              0.8%
estimated slack at 1.0 ns (ps)   +5                +2                -5
================================ ================= ================= ============

The synthesis estimate spends spare time on area, so its slack is always near zero. The
partition still met 800 ps by the same estimate for 0.7% more area. Counted over the
chip, with every partition behind its root gate, 93.5% of the flip-flops at depth 8
are behind a clock gate.

Output skid depth
-----------------

The skid buffer adds 178 flip-flops and about 300 cells per beat of depth.

===== ============== ============================
depth pie_pipe cells 8 x pie_pipe + pie_top
===== ============== ============================
2     20,265         193,438
3     20,602         196,134
4     20,727         197,134
5     20,950         198,918
6     21,547         203,694
7     22,075         207,918
8     22,104         208,150
===== ============== ============================

By the synthesized count a depth of 8 comes nearest the planned 217,000 cells, 4% short
of it. The specification counts cells as placed, however, and placement adds port and
repair buffers: the first placements at depth 4 held 22,268 cells in the partition and
50,388 at the top, 228,532 in all, 5% over. A depth of 2 takes about 460 placed cells
from each partition and brings the total to about 225,000, the nearest of the accepted
depths, so ``OUT_SKID_DEPTH`` is 2. The testbench's full-load run gives 494.66 Gb/s at
depth 2 as at depth 4, and the back-pressure run passes. Each depth above 2 would also
add 178 flip-flops to a partition whose first placement already stood at 65% utilization
against the 56% of the plan.

Worst paths
-----------

The worst endpoints of the partition after its first placement (slow corner, flow
constraints, ideal clock) all lie in the guard engine, fed from the strip half of the
realigner:

================================ ============================== ==========
endpoint                         from                           slack (ps)
================================ ============================== ==========
``u_guard.guard_crc_term[7]``    ``u_strip.strip_end[2]``       +54
``u_guard.guard_sum[15]``        ``u_strip.strip_data[24]``     +59
``u_guard.guard_sum[13]``        ``u_strip.strip_data[24]``     +59
``u_guard.guard_output_tag[31]`` ``u_strip.info_ref_offset[0]`` +61
``u_guard.guard_sum[12]``        ``u_strip.strip_data[24]``     +65
``u_guard.guard_crc_term[1]``    ``u_strip.strip_data[30]``     +67
``u_guard.guard_crc_term[14]``   ``u_strip.strip_end[0]``       +69
``u_guard.guard_output_tag[30]`` ``u_strip.info_ref_offset[0]`` +73
``u_guard.guard_sum[14]``        ``u_strip.strip_data[24]``     +75
``u_guard.guard_crc_term[12]``   ``u_strip.strip_data[0]``      +75
================================ ============================== ==========

The CRC term path spends 200 ps on the byte mask decoded from ``strip_end``, which
fans out to 90 loads, before eight XOR levels. The checksum path is a carry-save sum of
the beat's words, and the tag path a 32-bit add of the key's offset. At the top the
estimate's worst paths are the saturating increments of the error counters, the output
slices' ready into their clock gates, the input slices' data registers behind the 400
and 500 ps port budgets, and ``u_core_reset.stages[1]`` to the sixteen ``tready``
outputs.

Causes and fixes
----------------

The crossing bounds first named all registers of each clock. Synthesis then took
every enable of the top for a path under an exception and built no clock gate at all.
Bounds between the clocks themselves restored the gates. The extra synthesis margin
was first given as 5% of the period, which took 500 ps from the APB port-to-port read
path, so that the APB clock counted as missed and the top again lost its gates. A
5% cell derate replaced it. Without a view of the partition, its pins were taken at
40% and 60% of the period, and most registers of the port slices lost their gates.

================================================ ============== =============
top, gated flip-flops and cells                  before          after
================================================ ============== =============
partition as a black box, then with its view     22.4%, 33,823  54.8%, 30,423
crossing bounds on registers, then on clocks     0%, 34,959     54.8%, 31,318
================================================ ============== =============

Open points
-----------

- ``rst_n`` reaches the input slices' data registers in functional mode through the
  test multiplexer of ``pie_reset_sync``, which synthesis builds as an OA222 with a
  consensus term that case analysis cannot cut. The bound holds it (619 ps), but the
  crossing check may count it as a raw reset in logic.
- The input slices' ``out_data`` registers (1,672 bits) and the error counters (1,024
  bits) get no clock gate, which keeps the top at 55%.
- The four-state simulator's ``core_reset`` run fails (207 key-table enable cycles
  against 208 accesses), while Verilator passes it. All other runs pass in both.
- No clock tree, routing or sign-off timing was run on these netlists.
