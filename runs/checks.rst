Project checks, first run
=========================

The project's own checks cover the targets that the sign-off command does not
measure. Each is a script in ``scripts/`` with a make target in
``scripts/checks.mk`` (``make checks``), and each has a failing case that
``make checks-bad`` runs and that must fail for the stated reason. A check that
cannot read its inputs, crashes or runs past its time limit fails.

The figures below come from the partition's routed netlist and DEF
(``build/pie_pipe/final``, written at 08:10) and the top's placed netlist and DEF
(``build/pie_top/place/3_place``, 08:43), copied aside so that all checks saw the same
files. The top had no clock tree yet. By default the targets take each level's
``final`` views once they exist and the placed ones until then, and every input can be
set on the command line (``CHECK_PIPE_NETLIST``, ``CHECK_TOP_DEF`` and so on).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - check (target)
     - target
     - result
     - verdict
   * - scan flush, partition (``check-scan-pipe``)
     - every chain returns the pattern
     - 4 chains of 1,479, 1,479, 1,479 and 1,477 flip-flops, 0 wrong bits
     - pass
   * - scan flush, top (``check-scan-top``)
     - every chain returns the pattern
     - 5 chains of 14,088, 14,088, 14,088, 14,070 and 216 flip-flops, 0 wrong bits
     - pass
   * - four-state reset, RTL (``check-xcheck``)
     - no unknown control output after reset
     - ``tlast`` of all 8 output streams unknown from the first cycle
     - fail
   * - four-state reset, netlists (``check-xcheck-netlist``)
     - no unknown control output after reset
     - the same 8 ``tlast``, and ``scan_out[2:0]``
     - fail
   * - SLVT share (``check-cells``)
     - at most 32% of cells
     - 2.50% (partition 1.6%, top 6.5%)
     - pass
   * - flip-flops behind a clock gate (``check-cells``)
     - at least 90%
     - 91.51% (partition 99.9%, top 48.0%)
     - pass
   * - channels (``check-channels``)
     - at most 10 um, no cells
     - 6 channels of 8.640 um, no cells
     - pass
   * - partition utilization (``check-channels``)
     - 56% (band 53 to 59%)
     - 58.75% routed (59.22% with taps), 55.25% placed
     - pass
   * - SRAM enables (``check-sram``)
     - enable cycles equal access cycles
     - 18 SRAMs in 3 runs, 0 differences
     - pass
   * - standard-cell power (``check-power``)
     - idle at most 15%, two pipes at most 35% of full load
     - idle 5.84%, two pipes 29.12% (estimates)
     - pass
   * - static IR at 1.25 times full load (``check-ir``)
     - at most 3% per rail
     - partition VDD 0.174% and VSS 0.157% at full load, no top report
     - fail

Scan flush
----------

``scan_flush.py`` traces each chain in the netlist from ``scan_in[k]`` to
``scan_out[k]``, through buffers, inverters and the partitions' own chains, and counts
the flip-flops and the inversions. The ASAP7 scan flip-flop has only ``QN``, so every
flip-flop inverts. The partition's chains hold an odd number of flip-flops and return
the complement, and the top's chains cross eight partitions and return the pattern
itself. The bench shifts 0011 repeated for the chain's length, a 12-bit marker and 8
more bits at 100 MHz with ``scan_en`` and ``test_mode`` high, in the four-state
simulator with cell models written from the Liberty, and compares every bit that leaves
``scan_out[k]`` after exactly the chain's length. The marker catches a chain that is
longer or shorter by a multiple of four. The partition takes about 10 s and the top
about 20 minutes. The same chains passed on the placed partition (``3_place.v``).

The failing case ties the scan enable of the register ``busy`` low
(``tests/cases/pie_pipe_scan_enable_cut.sed``, ``make check-scan-bad``). That register
then loads its functional input, and chain 3 returns 751 wrong bits of 1,497.

Four-state reset
----------------

``xcheck.py`` runs ``tests/xcheck/pie_top_xcheck_tb.sv`` in the four-state simulator.
Every input is known from time zero, both resets are held for eight APB cycles with the
clocks running, and then a key is written, all pipes are enabled and every input stream
takes a flow-start packet and the packet after it, with output stalls. Each of the 2,000
core cycles after the release is checked, and the first cycle with an unknown control
output (``tready``, ``tvalid`` and ``tlast`` of the streams, ``apb_pready``,
``apb_pslverr``, ``scan_out``) fails the run.

The RTL fails in the first cycle: ``tlast`` of all eight output streams is unknown,
because the output slices keep ``tlast`` in their data register, which has no reset, so
it stays unknown until the stream's first beat. The netlists show the same, and also
``scan_out[2:0]``, whose chains end on data registers without a reset. A diagnostic
copy of the bench that skips these signals kept every other control output known for the
2,000 cycles, on the RTL and on the netlists, with 127 output beats. The check stands
failed until ``tlast`` is reset in the slices and the chains end on reset registers, or
until that is taken into the specification.

The failing case removes the reset of the output slices' valid bit
(``tests/cases/pie_axis_slice_lost_reset.sed`` on a copy of the RTL,
``make check-xcheck-bad``), and ``tvalid`` of every output stream is unknown after
reset.

Cells
-----

``check_cells.py`` counts standard cells without tap, fill and decap cells, and traces
each flip-flop's clock pin back through buffers and inverters to a clock gate or a
port. A partition's flip-flops count as gated at the chip level only where the top's
netlist shows its ``clk`` pin behind a clock gate, which holds for all eight.

================ ======== ====== ============ ============
level            cells    SLVT   flip-flops   gated
================ ======== ====== ============ ============
pie_pipe routed  25,360   1.6%   5,914        99.9%
pie_top placed   46,095   6.5%   9,242        48.0%
chip             248,975  2.50%  56,554       91.51%
================ ======== ====== ============ ============

The chip passes only because the partitions weigh eight times. The top alone has 4,803
flip-flops on the free clock: 3,368 in the input port slices, 1,056 in the error
counters and 165 in the APB domain. The failing case is a small netlist with four SLVT cells of seven and two
flip-flops on the free clock (``tests/cases/pie_pipe_slvt_ungated.v``).

Channels and utilization
------------------------

The floorplan check already fails a channel wider than 10 um or a cell in it.
``check_channels.py`` reuses its readers and adds each channel's width and cell count
and the partition's utilization as cell and macro area over the core, without tap cells.
All six channels are 8.640 um and empty. The partition is at 55.25% placed and 58.75%
routed, inside the band of 53 to 59% around the target. The failing case
(``tests/cases/pie_top_bad_channels.def``) has one channel of 12.096 um and a buffer in
another.

SRAM enables
------------

``sram_enables.py`` runs the three workloads of the testbench in Verilator and collects
the enable and access cycles that each run prints for all 18 SRAMs.

============================ ========= ============ =====
SRAM                         full_load partial_load idle
============================ ========= ============ =====
each context SRAM, u_rx0     31        27           0
each context SRAM, u_tx0     31        27           0
other context SRAMs          31        0            0
each key table copy          81        19           1
============================ ========= ============ =====

Enable and access cycles are equal in every row. The failing case is a log with one
extra enable and one missing line (``tests/cases/sram_enables_idle_bad.log``).

Standard-cell power
-------------------

``power.py`` builds the testbench in Verilator on the netlists of both levels (cell
models from the Liberty) and runs each workload twice: once to find the steady window
that the bench prints, and once to record SAIF inside that window only. The partition's
power is computed eight times, once for each instance's activity
(``pie_top_tb.dut.u_rx0`` and the others), and the top's once, in the place-and-route
tool at the typical corner, with parasitics estimated from the placement. Every pin of
both levels had activity from the run. Macro power is left out, so the SRAMs and the
partitions as seen from the top count nothing.

============ ======= ========== ========== ======== ========= ======
workload     window  u_rx0      u_tx0      pie_top  chip      share
============ ======= ========== ========== ======== ========= ======
full_load    4000 ns 11.42 mW   11.20 mW   24.62 mW 115.12 mW 100%
partial_load 3000 ns 11.42 mW   11.20 mW   10.55 mW 33.53 mW  29.12%
idle         3000 ns 0.058 mW   0.058 mW   6.26 mW  6.72 mW   5.84%
============ ======= ========== ========== ======== ========= ======

The other six pipes draw what ``u_rx0`` or ``u_tx0`` draws under load, and 0.058 mW
without traffic, behind their root gates. At idle the top's flip-flops on the free clock
draw 5.9 mW of its 6.26 mW. The partition's sign-off run gives 21.15 mW for ``u_rx0`` at
full load with extracted parasitics, of which 10 mW are its two SRAMs at 5 mW each,
which leaves 11.15 mW against 11.42 mW here. A first run with the placed partition gave
9.88 mW for a busy pipe, 6.32% at idle and 29.50% for two pipes.

The figures are estimates. The activity comes from the netlists, not the RTL, but the
top has no clock tree yet, so its clock power is low in every workload and most of all
at idle. No parasitics were extracted, and the SRAMs have a typical-only model whose
power is not counted. The failing case is a table with idle at 20% of full load
(``tests/cases/power_idle_high.tsv``).

Static IR drop
--------------

``ir_budget.py`` reads the drop of each supply net from the ``ir`` check of both
levels' sign-off reports, which the command takes at full-load power, checks each level
against its share (0.5% for the partition, 1.9% for the top), and holds the sum of both
levels at 1.25 times to 3% per rail. The partition's sign-off run (SIGNOFF PASS) gives
0.174% on VDD and 0.157% on VSS at 21.15 mW, within its share of 0.5%, and 0.217% and
0.196% at 1.25 times. The top has no sign-off report with an ``ir`` check yet, so the
check fails. The failing case is a pair of reports whose VDD drops (0.45% and 2.1%) sum
to 3.19% at 1.25 times (``tests/cases/ir_pie_pipe_report.json`` and
``ir_pie_top_report.json``).

Not checked
-----------

The top was checked before its clock tree and routing. No check ran on a final top
netlist, and no SPEF was read.

After the first run
-------------------

The output slices now clear ``tlast`` in reset (commit e3e7bf3), and ``check-xcheck`` on
the RTL then passed: every control output was known in the 2,000 cycles after reset, with
127 output beats seen. ``check-xcheck-bad`` still failed on its bad case (``tvalid`` unknown
on all eight outputs). The netlist form of the check has not been run again, since the top
has not been laid out from that RTL yet. Its other finding stands: ``scan_out[2:0]`` are
unknown in functional mode until the last flip-flop of each of those chains is first
loaded, because those flip-flops hold data and have no reset. They are test outputs,
defined only in shift mode, and are listed as open.

March BIST on the netlists
--------------------------

``bist_sim.py`` runs the march C- BIST of every SRAM on the netlists in Verilator, with
the cell models written from the Liberty and the testbench's SRAM models. Every
flip-flop and every SRAM word starts from a random value (seed 1), so that a word that
BIST leaves unwritten is seen. The script finds the SRAMs in the netlists and fails
unless the partition holds 2 and the top 18.

At the partition (``check-bist-pipe``), ``tests/bist/pie_pipe_bist_tb.sv`` resets the
partition with every stream idle, pulses ``bist_start`` twice, and checks that ``busy``
and ``bist_busy`` stay high until the one-cycle ``bist_done``, that ``bist_fail`` is zero
and holds, and that both context SRAMs hold only zero words afterwards. At the top
(``check-bist-top``), the testbench's ``bist`` run drives the top's netlist, with all
eight partitions as the partition's netlist, through the APB port with ``scan_en`` and
``test_mode`` low. That run checks refused starts, BIST_STATUS, BIST_FAIL, the keys and
contexts found invalid afterwards, and SRAM enables against accesses. A wrapper
(``tests/bist/pie_top_bist_tb.sv``) also reads all 18 SRAMs at the first read of a
finished BIST after each BIST_CTRL write, and fails on a nonzero word, a BIST_STATUS
without the pass bit or a nonzero BIST_FAIL.

Both levels were checked on their routed netlists (``final``, the partition's written at
12:29 and the top's at 13:19), copied aside so that both runs saw the same files. Times
are wall clock with 4 build jobs.

========= ============================= ========================== ====== ====== ======
level     runs                          cycles                     build  run    result
========= ============================= ========================== ====== ====== ======
pie_pipe  2 starts, 2 finished          5,123 from start to done   38 s   < 1 s  pass
pie_top   15 BIST_CTRL writes, 10 done  60,532 for the whole run   509 s  14 s   pass
========= ============================= ========================== ====== ====== ======

A BIST takes 5,123 cycles from the start pulse at the partition's pin to ``bist_done``,
which is the 5,120 accesses of both backgrounds and 3 cycles more. At the top all 18
SRAMs read zero at each of the 10 finished runs, and enable cycles equalled access
cycles in every SRAM (51,219 to 51,310).

The failing case ties data input 63 of ``u_context.u_ram_lo`` to one
(``tests/cases/pie_pipe_sram_bit_stuck.sed``, ``make check-bist-bad``). The partition
then reports ``bist_fail`` 01 in both runs and that SRAM holds 256 nonzero words. Under
the top, with the same netlist in all eight partitions, every finished run reads
BIST_STATUS 0x2 (done without pass, or 0x6 after a refused start) and BIST_FAIL
0x0000_5555 (the low context SRAM of every pipe), the same eight SRAMs hold 256 nonzero
words each, and the testbench fails with 20 errors.

The simulation is two-state and without delays, so unknown values and timing are not
checked here, and the SRAM model has no faults of its own, so the run covers the BIST
logic and its wiring to the macro pins but not the march's fault coverage. No testbench
run resets the core during BIST. The same checks passed earlier on the top's placed
netlist, before its clock tree.

Workload power on the final layouts
-----------------------------------

``make check-power`` on the final netlists of ``pipe_route_5`` and ``top_route_14`` with
their extracted wires (every pin annotated), typical corner, activity from the bench's
three workloads on the netlists:

============= ============ ========== =========== ========== ==============
workload      window       one pipe   top         SRAMs      chip, cells
============= ============ ========== =========== ========== ==============
full_load     4,000 ns     11.9 mW    33.7 mW     9.0 mW     128.0 mW
partial_load  3,000 ns     11.9 mW    16.5 mW     8.0 mW     40.5 mW
idle          3,000 ns     0.07 mW    11.0 mW     7.7 mW     11.6 mW
============= ============ ========== =========== ========== ==============

Idle is 9.07% of full load and two pipes 31.67%, against 15% and 35%. The SRAM column
rests on the fakeram views and is an estimate; it is not counted in the shares.

