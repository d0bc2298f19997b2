Flat timing of the top with its eight partitions
=================================================

``make flat-timing`` times the top and all eight copies of ``pie_pipe`` as one design,
in one OpenSTA run per mode and corner (``scripts/flat_timing.tcl``), two runs at a
time. Each run reads the Liberty of its corner for the LVT, RVT and SLVT cells and the
two SRAMs, links the top's final netlist over the partition's, reads the top's SPEF and
then the partition's SPEF once for each copy (``read_spef -path u_rx0`` and so on), and
ends with the top's constraints of the mode. It fails when a loaded net has no extracted
parasitics, when a run fails or finds no path across a partition boundary, and when any
slack in the summary is negative.

The run recorded here used the partition's final netlist and SPEF (25,360 cells) and the
routed top of 14:22 (``build/pie_top/place/6_final.v`` and ``6_final.spef``, 60,887
cells). The top's ``final`` netlist still came from the route before, and the top was
routed again soon after, so all four files were copied aside first and given to make as
``FLAT_PIPE_NETLIST``, ``FLAT_PIPE_SPEF``, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``.

Results
-------

All four runs pass. Figures are in ns.

===== ====== ====== ====== ============== =============
mode  corner setup  hold   boundary setup boundary hold
===== ====== ====== ====== ============== =============
func  slow   +0.008 +0.020 +0.072         +0.042
func  fast   +0.204 +0.008 +0.508         +0.018
shift slow   +0.236 +0.020 +8.802         +0.042
shift fast   +0.337 +0.008 +9.238         +0.018
===== ====== ====== ====== ============== =============

The boundary figures are the least of three kinds of path, here in functional mode (ps):

======================================= ========== ========= ========== =========
kind                                    setup slow hold slow setup fast hold fast
======================================= ========== ========= ========== =========
top register to partition register      +71.8      +42.4     +508.1     +18.3
partition register to top register      +73.0      +68.8     +517.0     +22.7
partition to partition through the top  +121.4     +218.6    +519.6     +104.6
======================================= ========== ========= ========== =========

The worst boundary paths are these:

- Setup, slow: ``g_pipe[5].u_out_slice.in_ready`` to ``u_tx1/u_egress.out_tuser[5]``,
  +71.8 ps. This is ``out_tready``, the one partition input without a register at the
  pin. It reaches the pin 219 ps after its clock and then spends 581 ps inside the copy,
  most of it on the egress enable (an OR3x4 with a fanout of 33 and two rebuffers).
- Setup, slow: ``u_tx2/u_ingress.in_tready`` to ``g_pipe[6].u_in_slice.out_data[35]``,
  +73.0 ps, the input slice's load enable.
- Hold, fast: ``g_pipe[2].u_in_slice.out_data[74]`` to ``u_rx2/u_ingress.pin_data[74]``,
  +18.3 ps. The copy's input register is clocked 72 ps after the slice, and one hold
  buffer in the copy covers it::

       282.929 ^ g_pipe[2].u_in_slice.out_data[74]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       364.672 v u_rx2/u_ingress.pin_data[74]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       354.955 ^ u_rx2/u_ingress.pin_data[74]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        18.278   slack (MET)

- Hold, fast: ``u_tx1/u_egress.out_tdata[103]`` to
  ``g_pipe[5].u_out_slice.spare_data[103]``, +22.7 ps.

The only paths from one copy to another are the scan chains, from the last flip-flop of
one copy to the scan input of the first in the next (``u_rx3`` to
``u_tx0/u_ingress.fifo_data[12][55]/SI``, +121.4 ps at slow). They are timed in
functional mode too, since the scan input keeps its checks with ``scan_en`` at 0.

The whole chip agrees with the levels timed apart. The top's own final report, with each
partition as its timing view, gave +0.007 ns of setup at slow and +0.020 and +0.008 ns of
hold at slow and fast, and the flat runs give +0.008, +0.020 and +0.008. Inside every copy
the worst endpoint reads +47.6 ps of setup at slow and +12.4 ps of hold at fast, against
+47.5 and +12.4 in the partition's own final report. Launch and capture share the top's
clock path up to each copy's pin, and that common part cancels, so no hold was lost
inside the copies.

The partition's constraints
---------------------------

The flat runs read the top's constraints only, so whatever in the partition's own files
must hold inside each copy is handled in the script:

============================================== =============================================
partition constraint                           in flat timing
============================================== =============================================
10% derate on the context SRAMs, which have    applied to the two ``fakeram_256x64`` of
only a typical view                            each copy, since the top derates only the
                                               key tables
``scan_en`` held at 0 (func) or 1 (shift)      checked, not set: the top holds its own port
                                               at the same value and that port drives
                                               every copy's pin
clock, uncertainty and the 5% derates          not applied: the top sets the same values on
                                               the same clock, which reaches the copies
                                               through the root gates
port delays, load and driving cell             not applied: the top's logic and extracted
                                               wires take their place
``set_max_delay`` on ``scan_en``               not applied: it is in the flow's constraints
                                               only, for hold repair
============================================== =============================================

Runs before this one
--------------------

The first complete run, on the top routed before (13:34), passed in functional mode and
failed both shift runs with "no path crosses a partition boundary". With ``scan_en`` held
at 1, each ASAP7 clock gate passes no rising edge in OpenSTA: the falling arc's condition
is then always true, and the timer disables the gate's default arc. Every register behind
a gate went unclocked, which is nearly all of them. The script now sets every clock gate
input that is held at 1 to unknown (7,501 test enables in shift mode, none in functional
mode), and the shift runs time every register.

The second run, on the present top, failed at func slow with -0.020 ns on an input port
path, ``dma_tx1_tdata[45]`` to ``g_pipe[5].u_in_slice.out_data[45]``. The top's port
delays count from the register nearest the mean clock arrival, and in the flat design
that mean took in the 47,000 partition registers, so the reference was
``u_tx3/u_ingress.fifo_data[6][19]/CLK`` at 630 ps. The top's sign-off sees each
partition as a macro and leaves its registers out. The script now cuts the copies' clock
inputs while the constraints are read. The reference is then
``g_pipe[3].u_in_slice.out_data[148]/CLK`` at 591 ps, and the same path has +0.020 ns.

============================= ============== ============== ==============
figure                        first run      second run     this run
============================= ============== ============== ==============
top                           routed 13:34   routed 14:22   routed 14:22
func slow setup (ns)          +0.006         -0.020         +0.008
func slow boundary setup (ns) +0.055         +0.072         +0.072
func fast hold (ns)           +0.009         +0.008         +0.008
func fast boundary hold (ns)  +0.017         +0.018         +0.018
shift runs                    no path found  pass           pass
============================= ============== ============== ==============

An earlier attempt stopped at the parasitics. 2,460 drivers had no extracted wire, all of
them outputs without a load (307 unused carry outputs of full adders in each copy and a
few dangling buffers in that top). Such drivers are now counted and left out, and this
run has 2,457 of them, while every loaded net is annotated. A run started while the
top's SPEF was being rewritten failed with "parasitics build/pie_top/place/6_final.spef
are missing", as it must.

The check's failing case
------------------------

``make flat-timing-bad`` runs func slow with ``tests/cases/pie_top_func_tight.sdc``, the
functional constraints with 230 ps of setup uncertainty on ``core_clk`` in place of 30.
It failed as it must::

  flat func slow setup_ns -0.192 hold_ns 0.020 boundary_setup_ns -0.128 boundary_hold_ns 0.042
  flat func slow: setup_ns -0.192 is negative
  flat func slow: boundary_setup_ns -0.128 is negative

Each pair of runs took about 8 minutes with two threads each, and the target about 16
minutes in all. The failing case takes 7 minutes.

Not covered
-----------

- The typical corner, and minimum pulse width.
- In shift mode the port delays are measured before the clock gates are opened, so their
  reference is the mean of the top's ungated registers only. The least port path in shift
  mode, ``apb_penable`` to ``apb_pslverr`` at +0.404 ns (slow), reads the same as in
  functional mode, and the core clock's port paths have more than 7 ns to spare.
- Shift mode also times the functional data inputs of the scan flip-flops, whose checks
  stay with ``scan_en`` at 1, against the 10 ns clock.
- Paths from a top input port into a copy (``scan_in`` to the first flip-flop of a chain)
  are no boundary kind. They are among each copy's endpoints, for example +302 ps of setup
  at ``u_rx0`` at func fast.
- These figures hold for the top routed at 14:22. It was routed again after this run and
  has not been timed flat.
