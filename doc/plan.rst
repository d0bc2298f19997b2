Phalarope-PIE plan
==================

Phalarope-PIE converts T10 protection information (PI) between the wire format and the
memory format of a 400 GbE RDMA NIC. It is built in ASAP7 for a 1.0 GHz core clock as
eight placed instances of one hardened partition, ``pie_pipe``, inside a top level,
``pie_top``. Four pipes convert receive traffic from wire to memory and four convert
transmit traffic from memory to wire. The top holds the key table, the descriptor fan-out,
the port registers, the error counters, the BIST control and a 32-bit APB4 port.

What is seen at the ports and registers, the formats, the key entry and the conversion
rules are given in the interface document.

========= ============ ================================================ ===================
level     module       instances                                        placed cells (est.)
========= ============ ================================================ ===================
partition ``pie_pipe`` ``u_rx0`` to ``u_rx3``, ``u_tx0`` to ``u_tx3``   25,000 each
top       ``pie_top``  one                                              17,000
========= ============ ================================================ ===================

The design holds 18 SRAMs: two ``fakeram_256x64`` in each partition and two
``fakeram_256x128`` at the top. The SRAMs are reached through wrappers
(``pie_sram_256x64``, ``pie_sram_256x128``), and the clock gates through
``pie_clock_gate``.

Pipe
----

Each pipe takes one 16-byte beat per cycle on a 128-bit AXI4-Stream input and gives one on
its output. The direction is set by the static input ``pipe_dir``, and the receive and
transmit pipes are one hardened block. The pipe is a chain of seven stages, each one
register stage deep, with the context store beside it.

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 56

   * - stage
     - unit
     - module
     - work
   * - 1
     - ingress
     - ``pie_ingress``
     - input pin register, 16-beat lookahead FIFO, packet header, descriptor request,
       context read, valid bits, hazard check
   * - 2
     - block-boundary tracker
     - ``pie_tracker``
     - classifies each byte lane as data or PI of the input format, keeps the data offset
       and the extended input tag, marks block ends of both formats
   * - 3
     - realigner, strip half
     - ``pie_realign``
     - removes input PI into the PI queue and places each data byte in the lane given by
       its data offset modulo 16
   * - 4
     - guard engine
     - ``pie_guard``
     - computes each beat's data terms and byte count, then closes the check and generate
       guard loops as the beat enters stage 5
   * - 5
     - PI checker and remapper
     - ``pie_pi_check``
     - checks input PI, builds output PI, raises error events, writes the context back
   * - 6
     - realigner, insert half
     - ``pie_realign``
     - places data at its output lane and inserts output PI, holding the stages behind it
       one cycle per inserted PI
   * - 7
     - egress
     - ``pie_egress``
     - skid buffer of ``OUT_SKID_DEPTH`` beats and the output register
   * - side
     - context store
     - ``pie_context``
     - two ``pie_sram_256x64`` holding 256 contexts of 128 bits, march BIST

The stages before the egress advance under one common enable. The egress stops the stages
behind it when its skid buffer fills, and the insert half holds them for one cycle per
inserted PI.

Ingress
~~~~~~~

Beats enter through the input pin register into the lookahead FIFO. The handover itself
takes place at the top's port register, which uses the ``in_tready`` registered at the
partition's pin. A beat can therefore reach the pin register up to two cycles after the
FIFO has decided to stop, and the FIFO lowers ``in_tready`` while fewer than three entries
are free.

As the first beat of a packet is written into the FIFO, the ingress reads its ``tuser``.
When no descriptor request is outstanding, it sends the key index on ``desc_req_key`` with
a one-cycle ``desc_req_valid``, and it issues the context read for the packet's context
index. The response arrives 7 cycles after the request without contention and at most 11
cycles after it with contention (section Descriptor path). Because the FIFO holds 16 beats,
the next packet's descriptor and context are fetched while the current packet drains, and
the descriptor latency costs no cycles for packets of 256 bytes or more.

A packet leaves the FIFO once its descriptor is in and its context is known. The ingress
then decides whether the packet is converted or passed unchanged, using the rules in the
interface document, section Conversion. The 256 context valid bits are flip-flops in the
ingress, updated in packet order as each packet leaves the FIFO:

- ``flow_start`` sets the bit of a converted packet's context.
- ``flow_end`` clears it.
- A packet passed unchanged clears it and writes nothing back.

A packet passed unchanged travels through the units as plain data. Nothing is stripped,
inserted or checked, and its output ``tuser`` carries ``key_invalid`` or
``context_invalid``.

The units' registers hold one flow's fields. A flag in the ingress says that these fields
belong to a valid flow. It is set by a converted packet and cleared by reset, by BIST
and by a packet passed unchanged. The valid bit is checked for each packet, including
one that takes the same-flow shortcut of section Hazards.

Block-boundary tracker
~~~~~~~~~~~~~~~~~~~~~~

The tracker follows the flow's position in both formats. Its fields are the data offset
within the larger block (12 bits), the byte position inside a PI field that a packet end
split, and the extended input tag. From the input position it classifies each of the 16
byte lanes of a beat as data or PI. An input block with PI is 520 or 4104 bytes long, and
a 16-byte beat holds bytes of at most one PI field, because PI fields lie at least 512 data
bytes apart.

The tracker marks the last data byte of each input block and of each output block. The
extended input tag is a 35-bit count. At ``flow_start`` it is the ``tuser`` reference tag
with three zero bits above, and it is incremented after the last byte of each input block
(its PI included), modulo 2\ :sup:`35`. A PI is therefore checked against the tag of its own
block.

Realigner and beat boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip half moves input PI bytes into the PI queue and writes each data byte into lane
``d mod 16`` of a holding register, where ``d`` is the byte's data offset counted from the
start of the flow. A beat leaves stage 3 when lane 15 is written or the packet ends.

Every block boundary of either format falls on a beat boundary after stage 3. A flow starts
on a block boundary of both formats, both block sizes are multiples of 16 bytes, and the
lane of a byte is its data offset modulo 16. A block of either format therefore starts in
lane 0 of a new beat. No beat after stage 3 holds data of two blocks of one format. A beat
lacks data in its low lanes only when it is the first beat of a packet that resumes a flow
in the middle of a beat, and lacks data in its high lanes only when it is the last beat of
a packet. The data bytes of a beat are contiguous, from lane ``a`` up to lane ``b - 1``.

A beat can hold no data bytes at all. This happens when a packet ends inside a PI field or
holds PI bytes only. Such a beat leaves both guard states unchanged and still carries
``tlast`` and the write-back word.

The insert half places the data at its output lane. The output packet starts in lane 0, so
the rotation is set at each packet start and moves by 8 lanes at each inserted PI. The beat
that carries an output block's last data byte is marked in stage 5. When it reaches the
insert half, the 8-byte output PI is placed after that byte, and the stages behind are held
for one cycle while the bytes pushed past lane 15 are sent. An output PI is never split
between packets. A packet with no output bytes leaves as one beat with ``tkeep`` zero and
``tlast`` one.

Guard engine
~~~~~~~~~~~~

The guard engine keeps two 16-bit states, the check state for the input format and the
generate state for the output format. Each loop closes in one cycle per beat. The work that
does not depend on the state is done in stage 4, and the loop itself updates the state as
the beat enters stage 5. The state after a block's last beat is therefore ready in the cycle
that beat spends in stage 5. At the first beat of a block the state starts from zero.

For CRC16 (polynomial ``P`` = 0x8BB7) the loop is::

    state' = (state * x^(8n) mod P) xor D

Here ``n`` is the number of data bytes in the beat, 0 to 16, carried in 5 bits, and ``D``
is the CRC of those bytes from a zero state. The product is one of 17 fixed 16 by 16
matrices over GF(2), selected by ``n``, and ``n`` = 0 leaves the state unchanged. ``D`` is
computed in stage 4 by a fixed XOR tree over all 16 lanes, with lanes outside ``a`` to ``b
- 1`` taken as zero, followed by a multiply by ``x^(-8(16 - b)) mod P`` selected by ``b``.
This multiply removes the zero lanes that follow the last data byte. The inverse of ``x``
modulo ``P`` exists because ``P`` has a nonzero constant term. Leading zero lanes need no
correction, since they do not change a CRC from a zero state.

For the IP checksum, stage 4 forms the ones' complement sum of the beat's eight 16-bit words
(lanes ``2k`` and ``2k + 1``, the even lane most significant), with missing lanes taken as
zero. The loop is one 16-bit end-around-carry add of that sum to the state, and the guard is
the complement of the state at the block end. Words start on even data offsets, and only a
packet end can split a word. Its two halves are then added in two beats with the other half
zero, which gives the same sum.

PI checker and remapper
~~~~~~~~~~~~~~~~~~~~~~~

The checker takes input PI from the PI queue. At an input block's end it holds the final
check state, and it compares each PI byte as it arrives:

========== ====================================================================
PI bytes   check, when its key bit is set
========== ====================================================================
0 to 1     against the final check state (``guard_check``)
2 to 3     ``(received ^ app_tag) & app_mask`` is zero (``app_check``)
4 to 7     against the low 32 bits of the extended input tag (``ref_check``)
========== ====================================================================

A PI whose application tag is 0xFFFF is not checked at all, and this is known only once
byte 3 has arrived. The checker therefore keeps a mismatch flag for each of the three
checks and reports them when the PI's last byte has been seen. When a packet ends inside a
PI field, the byte position, the application tag bytes seen and the three flags go into the
context, and the next packet of the flow completes the check. The flags are reported in the
output ``tuser`` of the packet that holds the PI's last byte, and one ``err_event`` pulse
per packet carries the same classes.

The output PI of each output block is built in stage 5 from three fields. The guard is the
final generate state, complemented for the IP checksum. The application tag is the key's
``app_tag`` for all output PI, whatever the block sizes, and the input application tag is
never copied. An input application tag cannot be copied in general, because with 512-byte
wire blocks and 4096-byte memory blocks the first wire PI leaves 3,584 bytes before the
memory block's PI arrives.

The reference tag follows the rule of the interface document, section Conversion. Only
shifts and one 32-bit add are needed, since both block sizes are powers of two. With ``T``
the extended input tag and ``D`` the data offset within the larger block, both taken at the
output block's last data byte, and ``R`` the key's ``ref_offset``, the output tag is:

============================== ============================================
block sizes (input to output)  output reference tag, modulo 2\ :sup:`32`
============================== ============================================
equal                          ``T + R``
4096 to 512                    ``8T + D[11:9] + R``
512 to 4096                    ``((T - D[11:9]) >> 3) + R``
============================== ============================================

In the last case ``T - D[11:9]`` is the tag of the input block that holds the output
block's first byte. The tag needs all 35 bits there. With an initial wire tag of 0xFFFFFFF8
the first two memory blocks get 0x1FFFFFFF and 0x20000000, where a 32-bit count would wrap
to 0 for the second. A 4096-byte memory block with tag 100 gives the wire tags 800 to 807.

Egress
~~~~~~

The egress output register drives ``out_tdata`` and the other output signals. It loads when
it is empty or when ``out_tready`` is high. ``out_tready`` comes from the ready register of
the top's output slice and goes straight into this enable, with no register at the pin,
since a second register would lose or repeat a beat at each stall.

Beats that arrive while the output register is full go into the skid buffer, whose depth is
the parameter ``OUT_SKID_DEPTH`` (planned 4, accepted 2 to 8). The egress stops the stages
behind it with a registered signal that needs two cycles to reach all of them, and the
buffer keeps room for the two beats in flight. The depth matters only while ``out_tready``
is low, and the throughput of section Throughput does not depend on it.

Context store
~~~~~~~~~~~~~

A context is 128 bits. Bits 63:0 are in the first SRAM and bits 127:64 in the second, and
both are read and written at the same address in the same cycle.

========== ====== =========================================================================
bits       width  field
========== ====== =========================================================================
11:0       12     data offset within the larger block
15:12      4      bytes of a split input PI already seen, 0 when none is split
31:16      16     partial check guard, or the final check guard while its PI is split
47:32      16     partial generate guard
82:48      35     extended input tag
98:83      16     application tag bytes of a split input PI
101:99     3      mismatch flags of a split input PI: guard, application tag, reference tag
127:102    26     spare, written as zero
========== ====== =========================================================================

Each unit keeps the current flow's fields in its own registers. As a packet's last beat
leaves a unit, the unit copies its fields into a 128-bit write-back word that travels with
that beat. The checker adds its own fields, and the word is written to the SRAMs once, at
stage 5. A packet with ``flow_end`` and a packet passed unchanged write nothing back.

The SRAMs have one port. Reads and write-backs share it, and a write-back goes first. A read
that meets one waits a cycle. The SRAM enable is asserted only in a cycle with a read, a
write-back or a BIST operation.

Hazards
~~~~~~~

The ingress keeps the context index of each packet from the moment it leaves the FIFO
until its write-back at stage 5, or until it passes stage 5 when it writes nothing. For the
packet at the head of the FIFO it applies these rules in order:

#. A packet with ``flow_start`` needs no context read and never waits. It starts from data
   offset 0, zero guards and the tag in its ``tuser``.
#. A packet of the same context that directly follows a converted packet, with the flag of
   section Ingress set, continues from the units' registers with no context read. Each unit
   sees the new packet's first beat after the old packet's last beat, when its registers
   already hold the right fields.
#. A packet whose context has a write-back outstanding waits until that write-back is
   written, then reads the context. This is the A, B, A case with a short B.
#. Any other packet reads the context at once.

A read lands in the context store's one read register. The tracker, the guard engine and
the checker take their start fields from it as the reading packet's first beat passes
them, so a read waits until the first beat of the last packet that read has left stage 5.
Packets that read nothing do not hold the register.

Rule 3 costs at most about six cycles for each packet it delays, and it never applies to a
flow whose packets follow each other directly.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - work
   * - port registers
     - ``pie_axis_slice``
     - a full register slice (two entries) on each of the 16 streams
   * - key table
     - ``pie_key_table``
     - two ``pie_sram_256x128``, the receive copy and the transmit copy, written in the
       same cycle
   * - arbiter
     - ``pie_key_arb``
     - round robin over the four pipes of one direction, one lookup per cycle per copy,
       a key write takes one cycle of both copies and goes first
   * - descriptor fan-out
     - ``pie_desc_fanout``
     - output register at each copy and one register beside each partition's pins
   * - error counters
     - ``pie_err_counters``
     - 32 saturating counters of 32 bits, one per pipe and event class
   * - APB
     - ``pie_apb``
     - APB4 slave, APB-domain registers, handshake to the core domain
   * - BIST control
     - ``pie_bist_ctrl``
     - starts the march tests of all 18 SRAMs and collects their status
   * - clock gates
     - ``pie_clock_gate``
     - one root gate per partition
   * - synchronizers
     - ``pie_sync``, ``pie_reset_sync``
     - two-flop synchronizers and reset synchronizers

Each input slice raises ``tready`` in the cycle after it sees ``tvalid`` and keeps it up
while it has room and ``tvalid`` was high in one of the last four cycles. Its registers load
whenever their entry is free and ready is up, whether or not a beat moves, so no
clock-gate enable at the top waits for an input port, and they stay still while the
stream is idle. Gaps of up to three cycles cost nothing. The first beat after a longer gap
is accepted one cycle after it is presented.

The input slices also apply the pipe enables of CTRL. A pipe that is disabled in the middle
of a packet takes the packet to its end, and the next packet waits in the slice. A slice
presents a beat to its pipe only in a cycle in which that pipe's root gate was open in the
cycle before. This keeps transfers off a stopped clock.

Descriptor path
~~~~~~~~~~~~~~~

The descriptor is the 128-bit key entry of the interface document, section Key entry. Its
path is a fixed pipeline of registers from the pipe's request to the pipe's descriptor
register.

===== ====================================================
cycle register
===== ====================================================
0     request register in the pipe
1     request register in the spine
2     arbiter grant and SRAM address register
3     SRAM read
4     SRAM output register
5     fan-out register beside the partition
6     partition input register
7     ingress descriptor register
===== ====================================================

Without contention the key entry is in the pipe 7 cycles after its request, against the
specification's bound of 8. When the four pipes of one direction request in the same cycle
and a key write meets them, the last lookup waits three cycles for the other pipes and one
for the write, 7 + 3 + 1 = 11 cycles, which the 16-beat lookahead covers. The enable of
each key SRAM is asserted only for a lookup, a key write or a BIST operation. The bench
figure is defined in the interface document, section Descriptor latency.

Error counters
~~~~~~~~~~~~~~

Each pipe's ``err_event`` pulses are registered at the top and added to its four counters.
The counters saturate and are cleared by the core reset and by a write to them. Their
enables are asserted only on an event or a write.

APB and the core-domain handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side answers accesses to APB-domain registers (ID, SCRATCH, KEY_DATA0 to
KEY_DATA3) in the first access cycle. It also answers in that cycle, with ``apb_pslverr``,
any access that the interface document, section Register map, rejects by address, access
type or strobes. SCRATCH and KEY_DATA0 to KEY_DATA3 are cleared by the APB reset.

The core-domain registers (CTRL, STATUS, KEY_WRITE, the BIST registers and the counters)
are reached through a four-phase handshake:

#. The APB side holds the address and write data stable and raises the request.
#. The core side sees the request through a two-flop synchronizer, decides the outcome,
   carries out the access when the outcome is done, and raises the acknowledge with the
   outcome (done, or error) and any read data.
#. The APB side sees the acknowledge through a two-flop synchronizer and completes the
   access with ``apb_pready``, giving ``apb_pslverr`` for an error.
#. The APB side drops the request, and the core side drops the acknowledge. The APB side
   raises no new request until it has seen the acknowledge low.

The core side loads KEY_DATA0 to KEY_DATA3 in the first cycle that its synchronizer shows
the request, and a key write stores that copy. The registers cannot change then, because the
APB bus is held by the open access and an APB reset clears them at the earliest one ``pclk``
period after the request rose. The write takes one cycle of both SRAM copies, and a key is
wholly old or wholly new, and the same in both copies.

The core side decides each outcome as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - request seen for the first time
     - done, with its effect
   * - CTRL write or KEY_WRITE while BIST runs
     - error, no effect
   * - request up from a core reset until the core takes it
     - error, no effect
   * - BIST_CTRL start while a pipe is enabled, a beat is in a pipe, a descriptor is
       outstanding or BIST runs
     - done, the start is refused and BIST_STATUS[2] is set

The request synchronizer of the core side has no reset, so it shows the request as it is
from the first cycle after a core reset. A request that has stayed up since the reset may be
left over from before it, and is recognized as stale. An access that meets a long core reset
waits with ``apb_pready`` low, and it is answered with an error once the reset ends.

The core side takes no request in the 31 cycles after a core reset. A short core reset can
clear the acknowledge after the APB side has seen it, and the APB side then loads the
response registers up to three ``pclk`` edges later. At the rated clocks the wait puts any
new answer after that load, and the APB side has dropped the request by then.

A short core reset can fall after the core has written a key and before the APB side has
seen the acknowledge. The acknowledge is then cleared by the reset, the request is still up
at the first sample, and the access ends with an error although the key was written. The
entry holds the whole old or the whole new value in both copies, and software must write it
again.

An APB reset drops the request and clears KEY_DATA0 to KEY_DATA3 one or two ``pclk`` cycles
after ``presetn`` falls. The core side has loaded KEY_DATA0 to KEY_DATA3 within four core cycles
of the rising request, also when the request waits out the 31 cycles after a core reset. A
request that the core side takes, which it may still do for two core cycles after the drop,
therefore takes effect, although its answer is lost, and a KEY_WRITE cut short writes the
KEY_DATA values from before the reset. A request that the core side has not taken by then
has no effect. The APB side leaves reset idle and waits for the acknowledge to fall before it
raises a new request.

Throughput
----------

The full-load workload converts 520-byte wire blocks (512 data bytes with CRC16 PI) and
4104-byte memory blocks (4096 data bytes with IP-checksum PI), with reference-tag remap, in
packets of one memory block. The transmit direction is the weaker one, because each
4096-byte packet inserts eight PI.

================================= =============== ===============
per 4096 payload bytes            transmit pipe   receive pipe
================================= =============== ===============
input bytes                       4,104           4,160
input beats                       257             260
inserted PI (one cycle each)      8               1
cycles                            265             261
payload per pipe                  123.7 Gb/s      125.5 Gb/s
payload for four pipes            494.6 Gb/s      502.2 Gb/s
================================= =============== ===============

The goal is at least 490 Gb/s of payload per direction, which allows 267.5 cycles per
packet. About 2 cycles per packet are left for packet starts, and the lookahead FIFO keeps
the descriptor and context reads out of that margin.

Resets
------

Each clock domain has its own reset, and either can be asserted alone at any time. The
reset pins are asserted asynchronously at the reset synchronizers and released
synchronously. Each synchronizer's output is retimed through one more flip-flop of its
domain before it fans out, which makes both the assertion and the release of reset timed
paths. The core reset is retimed twice. The first retimed stage resets the ready
registers of the input slices, and the second resets everything else, so each input
stream's ``tready`` is a register output that is low in every cycle in which the logic
behind it is in reset. The interface document gives the cycles (Streams).
The functional registers reset synchronously from that retimed reset, and the clock must
run while a reset is asserted. The clock gates are open while their reset is asserted. Each
partition's ``rst_n`` comes from a register in the spine beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - clears
     - every pipe (flushed), context valid bits, the flow flags, counters, CTRL,
       BIST status, the core side of the handshake
     - the APB side of the handshake, SCRATCH, KEY_DATA0 to KEY_DATA3
   * - keeps
     - the key table contents, the APB-domain registers
     - traffic, keys, the core-domain registers
   * - ports during reset
     - input streams' ``tready`` and output streams' ``tvalid`` are low,
       core-register accesses wait
     - ``apb_pready`` stays low
   * - after release
     - pipes stay disabled until CTRL is written, and each flow starts again with
       ``flow_start``
     - ``apb_pready`` is low up to the third rising edge of ``pclk`` after ``presetn``
       rises, and the next access is served normally

A core reset during BIST stops the test and leaves the SRAMs partly written. All keys must
then be written again.

Clock gating
------------

Clock gating is hierarchical. Each partition has a root gate at the top, each unit inside
the partition has a gate of its own, and synthesis infers register gates below those. Each
gate takes ``scan_en`` on its test-enable pin and is open while its reset is asserted.

The root gate of a partition sits in the spine beside that partition's clock pin. Its enable
is the OR of these terms:

- the pipe's ``busy``, which counts the input pin register
- a beat waiting in the pipe's input slice at the top
- ``tvalid`` of the pipe's input stream in any of the last three cycles, from the input
  slice's registers, so that the gate opens in the cycle in which the slice raises
  ``tready`` and the request still leaves 3 cycles after the beat is accepted
- the three cycles after each transfer into the pipe, which cover the registers between the
  handover and ``busy``
- a descriptor request made or outstanding
- the pipe's ``out_tvalid``, so that an output transfer, whose ``out_tready`` goes straight
  into the egress register's enable, never meets a stopped clock
- BIST running
- the core reset asserted, and the four cycles after it
- the gate override (CTRL[8]), a core-domain register written through the handshake

BIST's idle check uses the first six of these terms, registered, so a start is judged by
the cycle before it. A pipe that has taken part of a packet also counts as busy, and a start
is refused while any beat is in a pipe or a packet is partly taken.
Error events are counted only in a cycle after one in which the pipe's gate was open, so
an event held over a stopped clock counts once.

======================== ================================================================
unit gate                open while
======================== ================================================================
ingress                  a beat is in the pin register or the FIFO, or a descriptor or
                         context read is outstanding
tracker to insert half   a beat is in the unit or in the stage before it, or the unit
                         holds bytes of an unfinished beat
egress                   a beat is in the output register or the skid buffer, or is
                         arriving
context store            a read, a write-back or BIST is in progress
======================== ================================================================

The pin registers of ``busy``, ``in_tready``, ``desc_req_valid``, ``err_event`` and the
BIST status stay on the partition clock without a unit gate, because they must record the
pipe going idle. Synthesis infers gates on registers of four bits or more that share a load
enable, such as the stage registers, the FIFO and skid entries, the slices and the
counters. In the RTL the synchronous reset has priority over the load enable, which keeps
an inferred gate open in reset. At least 90% of the flip-flops of each level must be behind
a clock gate.

Ingress gate in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the ingress unit's enable also counted ``in_tready``. An enabled pipe whose
root gate is open raises ``in_tready`` as soon as it is idle, so its ingress gate passed a
clock edge in every idle cycle. Release 1.1 changes the enable by a functional ECO on the
routed partition of release 1.0. The RTL and scripts of release 1.0 are unchanged, and the
change is kept as a patch that the build applies to a copy of the RTL.

=============== ===============================================================================
release         ingress gate enable, besides the reset term
=============== ===============================================================================
1.0             ``busy`` or ``in_tready`` or the next ``in_tready`` differs from it, or a context
                read is outstanding
1.1             ``busy`` or a beat accepted (``in_tvalid`` and ``in_tready``) or the BIST start
                of the pin register (``bist_request``) or the next ``in_tready`` differs from
                it, or a context read is outstanding
=============== ===============================================================================

The accepted beat opens the gate for the edge that loads the pin register, and a changing
``in_tready`` for the edge that loads it. The BIST start clears the ingress flag of a valid
flow one cycle before BIST runs, when an idle ingress in release 1.1 would otherwise have its
clock stopped and keep the flag set. Two registers of an idle ingress follow the context
lookup of the pin register's context index, and with the clock stopped they can hold an old
value. Both are loaded again on the edge after a beat is accepted, while ``busy`` holds the
gate open, and a packet reads them only once its descriptor has arrived.

The ECO is bounded by the release 1.0 netlist. There the enable is a five-input OR of the
reset term and four partial ORs, and ``in_tready`` reaches it through two inverters. The
partial ORs that do not read ``in_tready`` stay, so at most the final OR and the two
inverters are removed. At most one gate is added for the accepted beat, one for the BIST
term and two to join them to the rest of the enable. No other cell is moved or resized, the
pins, outline and clock tree stay as they are, and only the nets of the added and removed
cells are routed again, at most five for each added cell and ten for the removed ones.

=================== ====== ==================================================================
ECO figure          bound  derivation
=================== ====== ==================================================================
cells added         4      accepted beat, BIST term, two gates to join the enable
cells removed       3      final OR and the two inverters on ``in_tready``'s path
cells resized       0      no other cell changes
cells moved         0      new cells take free sites (filler or decap cells)
nets routed again   30     5 pins for each of 4 added cells, 10 pins on the removed cells
=================== ====== ==================================================================

The patch is found by comparing the resynthesized netlist with the routed one. Each
register, clock gate, macro and output is compared by the values its logic gives under
biased random values of every register and input, and the changed logic is copied with every
routed net of equal value reused. The unit gates sit at the root of the partition's clock
tree, about 230 ps ahead of the registers, so a stream input has that much less time to
reach them than to reach a register. The patch therefore joins ``in_tvalid`` to the enable in
its last gate (an AND-OR of ``in_tvalid``, ``in_tready`` and the rest of the enable), with the
rest built from the resynthesized logic with the accepted beat held at 0. New cells take the
next drive strength and the free sites nearest to their drivers and loads, and the filler
and decap cells under them are removed and the gaps filled again. Equivalence with the
patched RTL is proved at sign-off.

Context busy flag in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds the next state of the context busy flag (section Hazards) by a second
functional ECO on the routed partition of release 1.0, applied in the same run as the ingress
gate's and kept as a patch of the RTL beside it. In the release 1.0 netlist the flag's next
state ends in a chain of three gates (an OR3, an AO21 and an OAI31) that drive nothing else.
The new next state (set by a dispatch that read, else cleared by the release, else held,
under the reset term) is a function of the same nets, and three gates build it. The bounds of
the two ECOs add up.

=================== ====== ==================================================================
ECO figure          bound  derivation
=================== ====== ==================================================================
cells added         7      4 for the ingress gate, 3 for the flag's next state
cells removed       6      3 for the ingress gate, the flag's 3 old gates
cells resized       0      no other cell changes
cells moved         0      new cells take free sites (filler or decap cells)
nets routed again   55     5 pins for each of 7 added cells, 10 pins on each ECO's removed cells
=================== ====== ==================================================================

The top's changes in releases 1.3 and 1.4, the wait of the core registers after a core reset
and their load of KEY_DATA0 to KEY_DATA3 on the first synchronized request (section APB and
the core-domain handshake), add registers, so the top is laid out anew, with the settings of
release 1.2, around the partition.

Test
----

Scan
~~~~

Scan is full scan with ASAP7 scan flip-flops. Only the reset synchronizers use flip-flops
with asynchronous reset, and they are kept off the chains. In test mode (``test_mode`` = 1)
the synchronizer outputs are replaced by the reset pins, and the tester controls the resets
directly. Each chain lies in one clock domain, and no lockup latch is needed. Shift runs at
100 MHz on both clocks with ``scan_en`` = 1.

======== ============================================================================
level    chains
======== ============================================================================
pie_pipe four chains (``scan_in[3:0]``, ``scan_out[3:0]``) of about 1,160 flip-flops
pie_top  chains 0 to 3 in the core domain, chain 4 in the APB domain
======== ============================================================================

Top chain ``c`` (0 to 3) starts with a quarter of the top's core-domain flip-flops and goes
on through chain ``c`` of each partition, in floorplan order: ``u_rx0`` to ``u_rx3`` up the
west column, then ``u_tx3`` to ``u_tx0`` down the east column. Chain 4 holds the APB-domain
flip-flops. The scan ports are on the south edge.

The chains are first stitched by place, before the clock tree exists. From release 1.2 the
top's own flip-flops of each chain are stitched again once the tree is built, in the order
of the tree: leaf buffer by leaf buffer, and from the branch with the latest mean clock
arrival to the earliest, so that a shift path between two branches is captured no later
than it is launched. Each chain keeps its length and its partitions.

BIST
~~~~

Each SRAM has a march C- test at the core clock, run by the context store of each partition
and by the BIST control for the key tables. A start over APB runs all 18 SRAMs at once. It
is accepted only while all pipes are disabled and idle, and it also clears the context
valid bits.

=========== ========== ============
element     order      operations
=========== ========== ============
1           any        w0
2           up         r0, w1
3           up         r1, w0
4           down       r0, w1
5           down       r1, w0
6           any        r0
=========== ========== ============

That is 10 operations per word. The test runs twice, first with a checkerboard background
and then with a solid one. It takes 10 x 256 x 2 = 5,120 cycles per macro, and the last
element leaves all words zero. One operation is issued per cycle, and read data is compared
in the cycle after the read. All key entries are invalid after BIST and must be written
before pipes are enabled. The result appears in BIST_STATUS and BIST_FAIL (the interface
document, section Register map).

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle of 69.12 x 138.24 um (1,280 sites by 512 rows of 0.27 um),
upright, with all its pins on the long edge that faces the spine. The outline follows from
the placed cell area at the 56% utilization target, with the output skid depth of 2.

========================================== ===========================
item                                       area
========================================== ===========================
5,914 scan flip-flops at 0.365 um2         2,157 um2
849 clock gates                            223 um2
15,000 other cells at 0.1 um2              1,494 um2
1,540 tap cells                            45 um2
two ``fakeram_256x64`` (16.72 x 42 um)     1,404 um2
total                                      5,323 um2
outline 69.12 x 138.24 um                  9,555 um2 (55.7% used)
========================================== ===========================

The floorplan check holds the placed utilization between 53% and 59% at every placement.
The skid depth moves the size most, about 178 flip-flops per beat of depth.

The pipe runs from south to north: ingress, tracker, strip, guard, checker, insert, egress.
Its pins sit on slots of 0.192 um along the east edge (in the partition's own frame),
alternating between M4 and M6. The three groups take about 107 um of the 138.24 um edge.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - pins
     - count
     - place on the pin edge
   * - input stream (``in_*``)
     - 211
     - south end, about 41 um
   * - output stream (``out_*``)
     - 179
     - north end, about 35 um
   * - descriptor, events, BIST, scan, clock, reset, ``pipe_dir``, ``busy``
     - 160
     - middle, about 31 um around ``clk``

The two context macros stand stacked against the outer (west) edge at mid height, with
lower edges at 25.92 um and 69.12 um. These are multiples of 2.16 um, the common step of the
rows and the M4 tracks. The macros are mirrored (MY) so that their M4 pins face the
datapath, and the space beside their pins is left free for hold buffers. The macros block
M1 to M4, and M5 and M6 pass over them. The realigner's rotators and the CRC XOR trees may
be guided to a band along the pin edge, away from the macros.

Top
~~~

The spine runs north and south through the middle of the die. The four receive partitions
stand in the west column (``u_rx0`` to ``u_rx3`` from south to north, orientation R0, pins
east), and the four transmit partitions in the east column (``u_tx0`` to ``u_tx3``, MY, pins
west).

Each stream crosses the column on its own side. A pipe's input stream arrives through the
passage south of its row, and its output leaves through the passage north of it. The
passages are the three channels between partitions and the two column end margins.

================= ================================== ==================================
passage           west column                        east column
================= ================================== ==================================
south margin      ``trn_rx0`` in                     ``dma_tx0`` in
channel 1         ``trn_tx0`` out, ``trn_rx1`` in    ``dma_rx0`` out, ``dma_tx1`` in
channel 2         ``trn_tx1`` out, ``trn_rx2`` in    ``dma_rx1`` out, ``dma_tx2`` in
channel 3         ``trn_tx2`` out, ``trn_rx3`` in    ``dma_rx2`` out, ``dma_tx3`` in
north margin      ``trn_tx3`` out                    ``dma_rx3`` out
================= ================================== ==================================

Each partition's lower edge lies on a multiple of 1.728 um from the die origin. 1.728 um is
the smallest common step of the 27 nm fin grid and the 0.192 um grid of the M4 (0.048 um)
and M6 (0.064 um) tracks. The partitions then sit on the fin grid, and their M4 and M6 pins
sit on the top's tracks, in both orientations. The x origins lie on multiples of 0.432 um,
the common step of the sites (0.054 um) and of the M1, M3 (0.036 um) and M5 (0.048 um)
tracks. Both edges of each partition lie on that grid, because 69.12 um is 160 steps.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - item
     - size
     - reason
   * - channel
     - 8.64 um (5 x 1.728)
     - the largest multiple of 1.728 um under the 10 um limit. It holds no cells and carries
       two streams (390 wires) on M2, M4 and M6, where 8.64 um gives 240 + 180 + 135 = 555
       tracks at pitches of 0.036, 0.048 and 0.064 um, of which 70% are used
   * - partition pitch
     - 146.88 um
     - 138.24 + 8.64, which is 85 x 1.728 um and 544 rows
   * - column end margins
     - 12.096 um (7 x 1.728)
     - one stream each and its turn into the spine, with the first partition's lower edge
       on the 1.728 um grid
   * - edge strips
     - 8.64 um west (20 x 0.432), 7.776 um east (18 x 0.432)
     - a passage's pins take one 0.192 um slot each, about 75 um of edge for two streams,
       and the wires that converge on the passage need their own vertical tracks. About
       195 come from each side, and the strip has 228 M3 and 171 M5 tracks. The strip also
       holds the port buffers
   * - spine
     - 54.432 um (126 x 0.432)
     - the two key tables back to back (2 x 16.72 um) and a strip of 10.5 um on each side
       for root gates, fan-out registers, hold buffers and port registers
   * - die
     - 209.088 x 603.072 um
     - 8.64 + 69.12 + 54.432 + 69.12 + 7.776 by 12.096 + 4 x 138.24 + 3 x 8.64 + 12.096

=================================== =======================================
object                              place (um, lower left, die frame)
=================================== =======================================
receive column                      x 8.64 to 77.76
spine                               x 77.76 to 132.192
transmit column                     x 132.192 to 201.312
partition rows 0 to 3               y 12.096, 158.976, 305.856, 452.736
channels 1 to 3                     y 150.336, 297.216, 444.096
receive key copy (R0, pins west)    x 88.02, y 185.76
transmit key copy (MY, pins east)   x 104.976, y 185.76
``clk`` pin                         west edge, y 301.548
=================================== =======================================

The key tables stand back to back at the spine centre line within the span of row 1 (y
158.976 to 297.216), the second row from the south, and clear of all passage mouths. Four
sites (0.216 um) between them keep the receive copy's supply pins clear of the other
copy's obstruction. Their
lower edge (185.76 um) is a multiple of 2.16 um, on the top's rows and M4 tracks. The port
registers of each stream stand in the spine strip beside its passage mouth, and the fan-out
registers and root gates beside each partition's mid-edge pins.

Top pins on the west and east edges sit on slots of 0.192 um, alternating between M4 and
M6, and the south-edge pins are on M5. Each stream's pins are spread along its edge around
the mouth of its passage. ``trn_*`` are on
the west edge, ``dma_*`` on the east edge, and the APB, ``pclk``, ``presetn``, ``rst_n``,
``scan_*`` and ``test_mode`` pins on the south edge below the spine. ``clk`` enters the west
edge at mid height, through channel 2. The north edge has no pins.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. The channels are placement blockages.
The partition's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds its own rails, M5 and M6 pairs every 5.4 um in the spine, strips and margins,
M7 pairs every 10.8 um over everything and an M8 and M9 mesh. The mesh is fed by VDD and VSS
bumps at a 50 um pitch on each rail, centred on the die. VDD bumps stand at x = 17, 67, 117
and 167 um and y = 14 + 50j, and VSS bumps at x = 42, 92, 142 and 192 um and y = 39 + 50j,
for j = 0 to 11, which gives 48 bumps per rail. Each bump is a 16 um pad over an M9 strap of
its rail, and the IR check feeds it at nine points along that strap under the pad.

The grid is sized from where the current is drawn. At full load the IR check sees about
220 mW at 0.7 V, 0.31 A, or 2.5 uA per um2 on average, and several times that at the
passage mouths, where the edge strips hold the streams' port, repair and hold buffers. M7,
M8 and M9 have about 0.4, 0.34 and 0.4 ohm a square in the extraction rules, so a 0.544 um
M7 strap drops as much over 10 um as the whole top's budget allows for a few milliamperes.
The top's share of the drop is 1.9%, 13.3 mV.

- The M8 and M9 straps of the two rails alternate every 5 um, 1.6 um wide, so that each rail
  has a strap every 10 um on both layers and no point lies more than 5 um from an M8 and an
  M9 strap of either rail. M7 then carries current no further than 5 um. Each rail's M9
  straps run through its bump columns. The width stays under 1.805 um, above which vias
  from above need two cuts, and the 3.4 um gaps keep the grid builder from dropping straps.
- Every strip cell lies within 2.7 um of an M5 strap of each rail. The halo of the partition
  grid (1.08 um at the pin edges, 4.32 um over the channels) cuts the pair that the 5.4 um
  pitch would put at the west strip's inner edge, so that strip has a pair of its own at
  x = 6.84 um, where the pitch puts two in the east strip. The halo keeps M5 and M6 straps
  out of the channels and off the partitions' pin edges, so the stream wires turn into the
  channels on free tracks.

With this grid the top drops 1.59% on VDD and 1.45% on VSS at full load (``signoff_top_8``).
Bundles of five straps under each rail's bump rows and columns, with the same metal, had
dropped 2.23% on VSS at the west strip's mouths, where the strip's inner cells drew current
through 4.5 um of M1 rail and up to 25 um of M7 (run record ``top_route_15``).

Clocking
--------

========= ========== ======== ====================================================
clock     port       period   notes
========= ========== ======== ====================================================
core_clk  ``clk``    1.0 ns   setup uncertainty 30 ps, hold 8 ps
apb_clk   ``pclk``   10 ns    asynchronous to ``core_clk``, setup uncertainty 300 ps
shift     both       10 ns    ``scan_en`` = 1, setup uncertainty 300 ps, hold 8 ps
========= ========== ======== ====================================================

``clk`` enters at mid height on the west edge and runs through channel 2 to the spine
centre. From there the trunk runs north and south along the spine, which halves the
insertion delay, and the OCV on it, against a trunk fed from one end. Each root gate in the
spine drives its partition's clock pin, and the partition's own tree starts at that pin.
The top's tree balances the partitions' insertion delays against its own port registers.
Port budgets count from the mean clock arrival at the port registers, so the trunk's delay
does not enter them. The only crossings between the clocks are the handshake's
synchronizers, and no APB-domain signal reaches a clock gate.

Budgets
-------

Timing and ports
~~~~~~~~~~~~~~~~

========================= ======= ============ ==========================================
interface                 edge    input and    left for the path to or from the port
                                  output delay register
========================= ======= ============ ==========================================
transport streams         west    0.4 ns       0.6 ns less uncertainty
DMA streams               east    0.5 ns       0.5 ns less uncertainty
APB                       south   4.5 ns       5.5 ns less uncertainty
========================= ======= ============ ==========================================

The partition's port budgets follow from the spine distances and are derived in the
constraints document. Placed slow-corner slack before routing must be no worse than -50 ps
(5% of the period), with scan, clock gates, 5% OCV and the uncertainty included. SLVT cells
are used only where timing needs them, at most 32% of the cells.

IR drop
~~~~~~~

The static IR limit is 3% per rail at 1.25 times the full-load power, which is 2.4% at full
load, since static drop scales with current. The drops of the two levels add, and the
budget is shared between them.

========= ======= =================================================================
level     budget  source
========= ======= =================================================================
pie_pipe  0.5%    its M6 supply pins
pie_top   1.9%    the bump sites, down to the partitions' supply pins
========= ======= =================================================================

The SRAM models carry no power. The IR check takes 5 mW for each ``fakeram_256x64`` and
8 mW for each ``fakeram_256x128``. Figures that rest on these values are estimates.

Cells
~~~~~

The plan estimated 25,000 placed cells per partition and 17,000 at the top, about 217,000
for the chip, with locked ceilings at twice these. The measured counts of the final layouts
of release 1.4 (counted by ``scripts/cell_count.py`` from each stage's DEF, with fill cells
and macros left out) are below, with the top of release 1.2 beside them. The sign-off
command's cell count is the synthesized logic, and its placed count leaves out the physical
cells.

================================= ========= ========= ========= ========= =========
cells                             pie_pipe            pie_top             pie_top,
                                                                          release 1.2
--------------------------------- ------------------- ------------------- ---------
origin                            placed    routed    placed    routed    routed
================================= ========= ========= ========= ========= =========
synthesized logic                 19,977    19,950    27,390    27,312    27,380
hold cells                        0         2,842     153       5,620     3,929
clock tree                        0         979       0         1,356     1,237
port buffers                      473       473       3,069     2,743     2,844
repair buffers and rebuilt logic  1,104     1,117     13,990    12,730    12,729
placed cells                      21,554    25,361    44,602    49,761    48,119
taps and end caps                 1,540     1,540     15,937    15,937    15,937
================================= ========= ========= ========= ========= =========

Synthesis gives 20,261 cells for the partition and 27,786 for the top. The chip holds
8 x 25,361 + 49,761 = 252,649 placed cells and 18 SRAMs, 16% over the estimate, for three
reasons:

- The partition holds 5,914 flip-flops against the 4,650 of the first count, 2,882 of them
  in the ingress with its 16-beat lookahead, at a skid depth of 2, the bottom of its range.
- The top's own logic is 27,786 cells against 17,000. Its 9,307 flip-flops (6,240 in the
  sixteen two-entry slices, 1,056 in the error counters, 1,300 in the descriptor fan-out)
  are mapped to flip-flops with an inverted output.
- The top's stream wires cross the channels and the spine, 55 to 110 um each, and the
  descriptor fan-out runs 410 um along the spine. They take most of the 12,730 repair
  buffers and 2,743 port buffers. The input ports' hold budget, with the registers' clock
  half a nanosecond into the tree and 5% derates on both clock paths, takes most of the
  5,620 hold cells.

The top of release 1.2 recovered 9,013 cells against release 1.1 (run records
``top_area_1`` and ``top_area_2``). The tops of releases 1.3 and 1.4, laid out with the same
settings, hold 1,975 and 1,642 more, with 1,932 and 1,691 more hold cells, since their clock
trees came out deeper (run records ``release_1_3`` and ``release_1_4``). The target of 45,000
placed cells is not met.

Neither level is padded or cut to meet the estimate. The synthesized logic of each level
stays under its ceiling.
