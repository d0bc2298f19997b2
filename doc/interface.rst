Phalarope-PIE interface
=======================

Phalarope-PIE converts T10 protection information between the wire format and the
memory format of a 400 GbE RDMA NIC. This document gives what is seen at the ports of
``pie_top`` and of its partition ``pie_pipe``, the data formats, the register map and the
outcome of every case in which two requests meet on one resource. The numbering of bits
is little-endian throughout, and byte lane 0 of a stream is ``tdata[7:0]``, the first byte
of a beat on the wire or in memory.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

========== ====== ======================================================================
port       dir    function
========== ====== ======================================================================
clk        in     core clock, 1.0 GHz
rst_n      in     core reset, active low, asserted asynchronously, released synchronously
                  inside the design
pclk       in     APB clock, 100 MHz, asynchronous to ``clk``
presetn    in     APB reset, active low, asserted asynchronously
scan_en    in     scan shift enable
test_mode  in     test mode: reset synchronizer outputs follow the reset pins
scan_in    in     ``[4:0]``, chains 0 to 3 in the core domain, chain 4 in the APB domain
scan_out   out    ``[4:0]``
========== ====== ======================================================================

Streams
~~~~~~~

The sixteen streams are AXI4-Stream interfaces of 128 data bits. Each has the signals
``tdata[127:0]``, ``tkeep[15:0]``, ``tlast``, ``tuser``, ``tvalid`` and ``tready``, with the
prefix given below (for example ``trn_rx0_tdata``).

============================== ===== ======== ========================== =====
prefix                         dir   format   pipe                       edge
============================== ===== ======== ========================== =====
``trn_rx0_`` to ``trn_rx3_``   in    wire     ``u_rx0`` to ``u_rx3``     west
``dma_rx0_`` to ``dma_rx3_``   out   memory   ``u_rx0`` to ``u_rx3``     east
``dma_tx0_`` to ``dma_tx3_``   in    memory   ``u_tx0`` to ``u_tx3``     east
``trn_tx0_`` to ``trn_tx3_``   out   wire     ``u_tx0`` to ``u_tx3``     west
============================== ===== ======== ========================== =====

Input streams carry a 64-bit ``tuser`` and output streams a 32-bit ``tuser``.

APB
~~~

The APB4 slave has ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``, all on ``pclk``. ``apb_pprot`` is accepted and not used.

Stream rules
------------

Every input packet starts at lane 0. Every beat of a packet but the last has ``tkeep``
all ones, and the last beat has ``tkeep`` contiguous from lane 0, with 1 to 16 bytes.
``tuser`` is read on the first beat of a packet and ignored on the others.

Every input packet gives exactly one output packet on the same pipe, and a pipe's output
packets leave in the order of its input packets. Output packets follow the same beat rules.
A packet that has no output bytes leaves as one beat with ``tkeep`` zero and ``tlast`` one.
Output ``tuser`` is valid on the last beat and is zero on every other beat. ``tdata`` lanes
whose ``tkeep`` bit is zero are zero.

A stream's ``tvalid`` and ``tready`` follow AXI4-Stream: a beat moves in a cycle in which
both are high, and a source holds its beat until it moves. An input stream's ``tready``
waits for ``tvalid``. It is high in a cycle when the input slice has room and ``tvalid``
was high in one of the four cycles before, so gaps of up to three cycles cost nothing and
the first beat after a longer gap moves one cycle after it is presented.

Counted in rising edges of ``clk`` after ``rst_n`` falls, input ``tready`` is low from the
second edge on, and the core logic takes its reset values from the third, output ``tvalid``
included. After ``rst_n`` rises, the logic takes its reset values up to the fourth edge,
input ``tready`` can rise after the fourth, and the fifth is the first edge at which a beat
can move. A core reset ends every packet in flight. The sources must start again with the
first beat of a packet, and output packets that the reset cut short are not completed.
Every packet of a flow names the same key, and a key must not be written while a flow
that uses it is in progress.

Input ``tuser`` (first beat)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ ==================================================================
bits     field        meaning
======== ============ ==================================================================
31:0     ref_tag      initial reference tag of the flow, used only with ``flow_start``
39:32    key          key index, selects the key table entry
47:40    context      context index, selects the flow's context
48       flow_start   the packet starts a flow at data offset 0
49       flow_end     the flow ends with this packet, and its context is released
63:50    reserved     ignored
======== ============ ==================================================================

Output ``tuser`` (last beat)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ================ ==============================================================
bits     field            meaning
======== ================ ==============================================================
7:0      context          context index of the packet
15:8     key              key index of the packet
16       guard_error      an input PI completed in this packet had a guard mismatch
17       app_error        an input PI completed in this packet had an application tag
                          mismatch
18       ref_error        an input PI completed in this packet had a reference tag
                          mismatch
19       key_invalid      the key entry was not valid, and the packet passed unchanged
20       context_invalid  the context was not valid and ``flow_start`` was clear, and the
                          packet passed unchanged
31:21    reserved         zero
======== ================ ==============================================================

Bits 19 and 20 are reported independently of each other.

Formats
-------

A format has a block size of 512 or 4096 data bytes, and either interleaved 8-byte
protection information (PI) after every block, or none. A format with PI has a guard type,
CRC16 or IP checksum. The wire format is used on the ``trn_`` streams and the memory
format on the ``dma_`` streams. Receive pipes (``u_rx0`` to ``u_rx3``, ``pipe_dir`` = 0)
convert wire to memory, and transmit pipes (``u_tx0`` to ``u_tx3``, ``pipe_dir`` = 1)
convert memory to wire. The input format of a pipe is the format of its input stream, and
the output format that of its output stream.

PI field
~~~~~~~~

========== ============= =====================================================
PI bytes   field         coding
========== ============= =====================================================
0 to 1     guard tag     most significant byte first
2 to 3     application   most significant byte first
           tag
4 to 7     reference tag most significant byte first
========== ============= =====================================================

Guards
~~~~~~

The guard covers the data bytes of one block.

- CRC16: polynomial 0x8BB7, initial value 0, bits taken most significant first, no
  reflection and no final inversion. The CRC of the ASCII string ``123456789`` is 0xD0DB.
- IP checksum: the data is read as 16-bit words, most significant byte first, and added
  with end-around carry from a sum of zero (``s = s + w``, then
  ``s = (s & 0xFFFF) + (s >> 16)``). The guard is the ones' complement of the sum.

Key entry
~~~~~~~~~

The key table has 256 entries of 128 bits. An entry describes a region.

======== ================ ==============================================================
bits     field            meaning
======== ================ ==============================================================
0        valid            the entry may be used
1        wire_block_4k    wire block size: 0 is 512 bytes, 1 is 4096 bytes
2        wire_pi          the wire format has PI
3        wire_guard_ip    wire guard type: 0 is CRC16, 1 is IP checksum
4        mem_block_4k     memory block size
5        mem_pi           the memory format has PI
6        mem_guard_ip     memory guard type
7        guard_check      check the guard of every input PI
8        app_check        check the application tag of every input PI
9        ref_check        check the reference tag of every input PI
15:10    reserved         written as zero
31:16    app_tag          application tag of every output PI, and the value that input
                          application tags are checked against
47:32    app_mask         bits of the input application tag that are checked
79:48    ref_offset       offset added to every output reference tag
127:80   reserved         written as zero
======== ================ ==============================================================

Conversion
----------

A flow is a sequence of packets with one context index, on one pipe. Its bytes, taken
across its packets in order, are data blocks of the input format, each followed by its PI
when the input format has PI. A flow starts on a block boundary of both formats, and its
data length is a multiple of the larger block size. A packet may end at any byte, inside a
PI field too.

For every packet the pipe reads the key entry named in ``tuser``. A packet is passed
unchanged, with its input bytes copied to the output, when the key entry is not valid
(``key_invalid``), or when its context is not valid and ``flow_start`` is clear
(``context_invalid``). Every other packet is converted.

A converted packet's output holds its data bytes in order. The input PI bytes are removed.
When the output format has PI, an output PI follows the last data byte of every output
block, in the packet that holds that byte. No output PI is ever split between packets.

Output PI fields:

- guard: the output format's guard over the output block's data
- application tag: the key's ``app_tag``, whatever the block sizes. The input application
  tag is never copied, because the output PI of a block can leave before the input PI of
  the same data has arrived.
- reference tag: ``((T * Bin + d) / Bout + ref_offset) mod 2^32``, where ``Bin`` and
  ``Bout`` are the input and output block sizes, ``T`` is the extended input tag of the
  input block that holds the output block's first data byte, and ``d`` is that byte's
  offset within its input block. For a 4096-byte memory block with tag 100 and
  ``ref_offset`` 0 this gives the eight wire tags 800 to 807.

The extended input tag is a 35-bit count. At ``flow_start`` it is the ``tuser`` reference
tag with three zero bits above, and it is incremented at the end of every input block,
modulo 2^35, so that a flow that crosses the wrap of the 32-bit wire tag keeps a
continuous memory tag. The expected reference tag of an input PI is its low 32 bits.

Checks of every input PI of a converted packet, each only when its key bit is set:

- guard: the input format's guard over the input block's data against PI bytes 0 to 1
- application tag: ``(received ^ app_tag) & app_mask`` is zero
- reference tag: the received tag against the expected input tag

An input PI whose application tag is 0xFFFF is not checked at all. A mismatch is reported
in the output ``tuser`` of the packet that holds the PI's last byte, and the packet is
converted as usual. When the input format has no PI nothing is checked.

Context
~~~~~~~

A context holds a flow's position between its packets: the data offset within the larger
block, the byte position inside a PI field that a packet end split, the partial check and
generate guards, the extended input tag and the state of a split input PI. Context valid
bits are cleared by the core reset and by BIST. ``flow_start`` sets the packet's context
valid and starts it at offset 0 with zero guards. A packet with ``flow_end`` and every
packet passed unchanged clear their context's valid bit. Every other converted packet
stores the flow's position for the next packet of the flow.

Packets of different flows may interleave on one pipe in any order. A flow's packets must
not be sent to more than one pipe at a time.

Descriptor latency
~~~~~~~~~~~~~~~~~~

With no contention at the key table, the key entry reaches the pipe 7 cycles after the
pipe requests it. A pipe requests the key of a packet 3 cycles after the packet's first
beat is accepted at the top's input port. The pipeline from the pipe's descriptor register
to the top's output port takes 7 cycles, so the first output beat of a ``flow_start``
packet of at least 32 bytes with no PI byte in its first 32 input bytes, into an idle pipe,
leaves the top's output port 17 cycles after its first beat was accepted, and the
descriptor latency is that figure less 10. When the four pipes of a direction request in
the same cycle and a key write meets them, the last lookup takes 11 cycles.

Register map
------------

Registers are 32 bits wide at word addresses. Registers in the APB domain answer in the
first access cycle. Registers in the core domain are reached through a handshake and
answer only then with their outcome. Outside a core reset, at the rated clocks, an access
to one of them has 4 ``pclk`` wait cycles, and 5 when it directly follows another
core-register access. The core domain takes no access in the 31 core cycles after a core
reset.

====== ============ ====== ====== ===========================================================
offset name         domain access description
====== ============ ====== ====== ===========================================================
0x000  ID           APB    RO     0x5049_4501
0x004  SCRATCH      APB    RW     free for software, reset 0
0x010  CTRL         core   RW     [7:0] pipe enable (bits 0 to 3 for ``u_rx0`` to ``u_rx3``,
                                  4 to 7 for ``u_tx0`` to ``u_tx3``), [8] root clock gate
                                  override, reset 0
0x014  STATUS       core   RO     [7:0] pipe busy, [8] BIST running. A busy bit is the
                                  pipe's ``busy``, set while a beat or descriptor request is
                                  in the pipe, while a packet is partly taken, and while
                                  BIST runs (STATUS reads 0x1FF during BIST)
0x020  KEY_DATA0    APB    RW     key entry bits 31:0 for the next key write
0x024  KEY_DATA1    APB    RW     key entry bits 63:32
0x028  KEY_DATA2    APB    RW     key entry bits 95:64
0x02C  KEY_DATA3    APB    RW     key entry bits 127:96
0x030  KEY_WRITE    core   WO     [7:0] key index: writes KEY_DATA0 to KEY_DATA3 into both
                                  copies of that entry in one cycle
0x040  BIST_CTRL    core   WO     [0] start the march test of all 18 SRAMs
0x044  BIST_STATUS  core   RO     [0] running, [1] done, [2] last start refused, [3] pass
0x048  BIST_FAIL    core   RO     [17:0] one bit for each SRAM that failed: bit 2p+m is
                                  macro m of pipe p (pipes 0 to 3 ``u_rx0`` to ``u_rx3``, 4 to 7
                                  ``u_tx0`` to ``u_tx3``), bit 16 the receive key copy and bit 17
                                  the transmit key copy
0x100  ERR_COUNT    core   RW     32 counters at 0x100 + 16p + 4c, pipe p as above and
                                  class c: 0 guard, 1 application tag, 2 reference tag,
                                  3 passed unchanged. A write of any value clears the counter.
====== ============ ====== ====== ===========================================================

``apb_pslverr`` is raised, and the access has no effect, for an address that is not in the
map, a write to a read-only register, a read of a write-only register (which returns 0), a
write to a core-domain register whose ``apb_pstrb`` is not all ones, and the cases below.
Reads of an unmapped address return 0, and an address whose two low bits are not zero is
unmapped. A read that is refused or answered as stale returns 0. Byte strobes apply to
SCRATCH and KEY_DATA0 to KEY_DATA3.

BIST_STATUS[2] is set by a refused start and cleared by an accepted one, and an accepted
start also clears the done and pass bits and BIST_FAIL.

Error counters count packets. Each counter saturates at 0xFFFF_FFFF, and is cleared by the
core reset. A clear wins over an event in the same cycle. A converted packet adds one to each of classes 0 to 2 that its ``tuser``
reports, and a packet passed unchanged adds one to class 3. The partition raises
``err_event`` for one cycle per packet with the same classes.

Requests that meet
------------------

============================================ ============================================
case                                         outcome
============================================ ============================================
key write against lookups of the same cycle  the write takes one cycle of both copies and
                                             goes first. A lookup of the same entry after
                                             it sees the new entry. Lookups that it delays
                                             wait one cycle.
four lookups of one direction in a cycle     served round robin, one a cycle for each copy
context read against write-back              the write-back goes first, and the read waits
                                             one cycle
same flow directly after itself              continues from the units' registers, with no
                                             context read
flows A, B, A with A's write-back still      the second packet of A waits for A's write-back
outstanding                                  and then reads the context
APB access to a core register during a       ``apb_pready`` stays low until the core
core reset                                   domain has left reset and answered
request up from a core reset until the core  answered with ``apb_pslverr`` and no effect.
takes it, 31 cycles after the reset          If the core had already written a key before
                                             the reset, the entry holds either the whole old
                                             or the whole new value, the same in both copies,
                                             and software must write it again
BIST start while BIST runs, a pipe is        refused: BIST_STATUS[2] is set, the access
enabled, or any pipe was not idle in the     itself completes without error
cycle before (see below)
CTRL write or KEY_WRITE while BIST runs      ``apb_pslverr`` and no effect
pipe disabled in the middle of a packet      the packet is accepted to its end, and the next
                                             packet waits at the input port
APB reset alone                              the APB side returns to idle and finishes the
                                             return to zero of any handshake in flight.
                                             Traffic, keys and core registers are kept.
                                             ``apb_pready`` is low up to the third rising
                                             edge of ``pclk`` after ``presetn`` rises
core reset alone                             every pipe is flushed, context valid bits,
                                             counters, CTRL and BIST status are cleared, and
                                             the key table keeps its contents
============================================ ============================================

BIST writes patterns into every word of every SRAM and leaves every word zero, so every key
entry is invalid after it and must be written before pipes are enabled. A core reset during
BIST stops it. The march engines and the BIST status return to idle (BIST_STATUS reads 0 and
BIST_FAIL reads 0), and the SRAMs are left partly written, so every key must then be written
again. A start after the reset runs the whole test again, reports its own result, and leaves
every word zero. An APB reset alone does not stop a running BIST, which runs to its end, and
its status can be read once the APB side has left reset.

A pipe is idle for a BIST start when, in the cycle before the start, its ``busy`` is low,
it has no output beat waiting, its input slice is empty, its input ``tvalid`` was low in the
three cycles before that, no beat went into it in the three cycles before that, it has no
descriptor request outstanding, and it has not taken part of a packet. A pipe that holds
part of a packet shows ``busy`` in STATUS, so software finishes every packet before it
starts BIST.

KEY_DATA0 to KEY_DATA3 and SCRATCH are cleared by the APB reset. An access that an APB reset
cuts short may still take effect in the core domain. A KEY_WRITE cut short writes the
KEY_DATA values from before the reset, so the entry is wholly old or wholly new. Each reset
must be held for at least four cycles of its own clock, with the clock running.

Partition ports (``pie_pipe``)
------------------------------

================ ===== ======= ===============================================================
port             dir   width   function
================ ===== ======= ===============================================================
clk              in    1       core clock, after the partition's root gate
rst_n            in    1       synchronous core reset, active low, from a register at the top
pipe_dir         in    1       0 receive, 1 transmit, static
in_tdata         in    128     input stream
in_tkeep         in    16
in_tlast         in    1
in_tuser         in    64
in_tvalid        in    1
in_tready        out   1       registered. A beat moves in a cycle in which ``in_tvalid``
                               and ``in_tready`` are both high.
out_tdata        out   128     output stream, from the egress output register
out_tkeep        out   16
out_tlast        out   1
out_tuser        out   32
out_tvalid       out   1
out_tready       in    1       from the top slice's ready register, straight into the enable
                               of the egress output register
desc_req_valid   out   1       one-cycle pulse, at most one request outstanding
desc_req_key     out   8       key index
desc_rsp_valid   in    1       one-cycle pulse with the entry, 5 cycles after the request
                               without contention and up to 9 with it
desc_rsp_data    in    128     key entry
err_event        out   4       one-cycle pulse per packet: [0] guard, [1] application tag,
                               [2] reference tag, [3] passed unchanged
busy             out   1       a beat or descriptor request is in the partition, or BIST runs
bist_start       in    1       one-cycle pulse, start the march test of both context SRAMs
bist_busy        out   1
bist_done        out   1       one-cycle pulse at the end of the test
bist_fail        out   2       one bit for each context SRAM, valid from ``bist_done`` to the
                               next start
scan_en          in    1
scan_in          in    4
scan_out         out   4
================ ===== ======= ===============================================================

Every partition port except ``clk``, the scan ports and ``out_tready`` is driven by or
captured in a register at the pin.
