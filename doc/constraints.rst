Constraints
===========

Each level, ``pie_pipe`` and ``pie_top``, is constrained in two modes: functional
mode (``func``) and scan shift (``shift``). Sign-off times every mode. The flow
reads a third file per level, in which ``scan_en`` and ``test_mode`` are left free so
that placement and repair see the functional and the shift paths together, and the
partition has a fourth, used only to write its timing views. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty.

================================== ==============================================
file                               use
================================== ==============================================
``constraints/pie_pipe_func.sdc``  partition, functional mode and synthesis
``constraints/pie_pipe_shift.sdc`` partition, scan shift
``constraints/pie_pipe_flow.sdc``  partition, placement, clock tree and routing
``constraints/pie_pipe_view.sdc``  partition, timing views
``constraints/pie_top_func.sdc``   top, functional mode and synthesis
``constraints/pie_top_shift.sdc``  top, scan shift
``constraints/pie_top_flow.sdc``   top, placement, clock tree and routing
``constraints/pie_drive.sdc``      driving cell of every input, both levels
``constraints/pie_pipe_ports.sdc`` partition loads, derates and port budgets
``constraints/pie_top_ports.sdc``  top loads, derates, port budgets and crossings
================================== ==============================================

Clocks
------

============ ======== ============ ============= ================== =================== ===========
clock        port     period, func period, shift setup margin, func setup margin, shift hold margin
============ ======== ============ ============= ================== =================== ===========
``core_clk`` ``clk``  1000         10000         30                 300                 8
``apb_clk``  ``pclk`` 10000        10000         300                300                 8
============ ======== ============ ============= ================== =================== ===========

The margins are set as clock uncertainty. The two clocks are asynchronous. At the
partition, ``clk`` is the output of the partition's root clock gate in the spine, and
``apb_clk`` does not exist.

Environment and variation
-------------------------

Every input, clocks included, is driven by a BUFx4_ASAP7_75t_R, and every output
drives 10 fF. The timing views of the partition are written without the driving
cell, because the view would otherwise count the buffer's delay into every arc of its
clock port. Cell and net delays are derated by 5% early and late. The SRAM macros
have a typical view only, so their arcs are derated by 10% (``fakeram_256x64`` at the
partition, ``fakeram_256x128`` at the top).

Port budgets count from the mean clock arrival at the level's registers. Before the
clock tree is built that is the ideal clock, and after it the register whose latency
lies nearest the mean is named as reference pin. The flow's stages keep the register
found when the tree was built, while sign-off finds it again on the extracted wires, so
the top's last hold check after routing reads the constraints again in a session of its
own. Input hold at the top is tightest where a slice's clock leaf is late, because the
reference register's early arrival and the slice register's late arrival are both
derated and share no common path credit.

Top ports
---------

The budgets of the streams and the APB port are those of the specification. Every
minimum delay is 0.

=================================== ===== ============ ================ ================
ports                               edge  clock        input delay      output delay
=================================== ===== ============ ================ ================
``trn_*``                           west  ``core_clk`` 400              400
``dma_*``                           east  ``core_clk`` 500              500
``apb_*``                           south ``apb_clk``  4500             4500
``scan_en``, ``test_mode``          south ``core_clk`` 500              none
``scan_in[3:0]``, ``scan_out[3:0]`` south ``core_clk`` 500 (shift 2000) 200 (shift 2000)
``scan_in[4]``, ``scan_out[4]``     south ``apb_clk``  500 (shift 2000) 200 (shift 2000)
=================================== ===== ============ ================ ================

The scan chains may start and end anywhere on the die, so in shift mode each side of
a scan port takes a fifth of the 10 ns period for its wiring. In functional mode the
scan inputs reach no register and the scan outputs only need a bound.

Partition ports
---------------

Every partition port but ``clk``, the scan ports and ``out_tready`` is driven by or
captured in a register at the pin. The other end of each port is a register in the
spine, in the strip of about 10 um between the partition's pin edge and the key
tables: the stream port registers beside the passage mouths, and a register for each
of the other ports beside the middle of the pin edge. A budget is therefore the time
that the spine side of the path takes, from these figures:

================================================ ========
figure (slow corner, late derate unless stated)  value
================================================ ========
clock to output of an LVT scan flip-flop         80
setup of an LVT scan flip-flop                   45
repeated wire on M4 and M6                       1 per um
port buffers at both ends                        25
clock to output at the fast corner, early derate 33
hold at the fast corner                          15
================================================ ========

The pins sit on slots of 0.192 um along the 138.24 um edge. The input stream pins
take the south 42 um and the output stream pins the north 35 um, so the farthest
stream pin lies about 45 um along the edge from its passage mouth, or 55 um of wire
with the strip. The middle group spreads about 16 um either side of ``clk``, 25 um of
wire at most. ``out_tready`` is one of the first output stream pins, about 35 um from
the north mouth, 45 um of wire.

A maximum input delay is the clock to output of the spine register, the wire and the
port buffers. A maximum output delay is the wire, the port buffers and the setup of
the spine register. Both are rounded up to the next 50 ps. A minimum input delay is
the fast clock to output with no wire, rounded down, and a minimum output delay is
the fast hold time of the spine register, negated, with no wire.

The stream inputs are ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tuser`` and
``in_tvalid``, and the stream outputs the same signals of ``out_``. The middle inputs
are ``desc_rsp_valid``, ``desc_rsp_data``, ``bist_start``, ``rst_n``, ``pipe_dir``,
``scan_en`` and, in functional mode, ``scan_in``. The middle outputs are
``desc_req_valid``, ``desc_req_key``, ``err_event``, ``busy``, ``bist_busy``,
``bist_done``, ``bist_fail`` and, in functional mode, ``scan_out``.

=================== ========= ========= ================== ==== ===
group               place     wire (um) derivation         max  min
=================== ========= ========= ================== ==== ===
stream inputs       south end 55        80 + 55 + 25 = 160 200  30
``in_tready``       south end 55        55 + 25 + 45 = 125 150  -15
stream outputs      north end 55        55 + 25 + 45 = 125 150  -15
``out_tready``      north end 45        80 + 45 + 25 = 150 150  30
middle inputs       middle    25        80 + 25 + 25 = 130 150  30
middle outputs      middle    25        25 + 25 + 45 = 95  100  -15
``scan_in``, shift  middle    any       a fifth of 10 ns   2000 30
``scan_out``, shift middle    any       a fifth of 10 ns   2000 -15
=================== ========= ========= ================== ==== ===

``out_tready`` is the one partition input that is not registered at the pin. It comes
from the ready register of the top's output slice and drives the enable of the egress
output register and the skid buffer's control, which have the rest of the cycle
(820 ps after the setup margin). Its spine register must stay beside the north
passage mouth, and no logic may be added to it at the top.

Modes and exceptions
--------------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so
the scan multiplexers select their data inputs and the reset synchronizers drive the
resets. In shift mode both are held at 1. Every scan flip-flop then loads its scan
input, and the reset pins reach the registers past their synchronizers. The reset
pins are not held in any mode.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - exception
     - level, mode
     - reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_n`` and ``presetn``
     - top, func
     - Both resets are asserted asynchronously and reach only the reset
       synchronizers.
   * - ``set_max_delay 5000 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_n`` and ``presetn``
     - top, shift
     - In test mode the resets also pass the synchronizers' bypass multiplexers to
       every reset and clock-gate enable of their domain and to the APB outputs.
   * - the functional bound to registers and the shift bound to outputs, from
       ``rst_n`` and ``presetn``
     - top, flow
     - ``test_mode`` is free in the flow, so both kinds of path are present.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``apb_clk`` to ``core_clk`` and back
     - top, every mode
     - Every path between the clocks belongs to the APB handshake: a request or
       acknowledge into a two-flop synchronizer, or data that is held stable while
       the request is up. One core cycle is well inside the two synchronizer stages.
   * - ``set_max_delay 10000`` from ``scan_en`` and ``test_mode``
     - both, flow
     - Both change only between shift and capture or between tests, which are
       spaced by at least a 100 MHz cycle. The bound also takes their paths into the
       APB domain out of the crossing bound, and leaves their hold checks in place.

No path is declared false as a whole, and no clock groups are set.
