Phalarope-PIE design review
===========================

The plan was reviewed twice before design work, against the requirements alone, by
reviewers who had no part in it, and again after each change to its architecture. Each finding below was shown with a concrete failing case
and has been fixed in the plan. The last column names the testbench run or the check that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With ``out_tready`` registered at the partition pin, the egress sees a ready one
       cycle old when the top's output slice fills, and loads a beat that is then lost or
       repeated.
     - ``out_tready`` comes from the slice's ready register and drives the egress output
       register's enable directly. It is the one partition port without a pin register.
     - full_load, backpressure (random single-cycle ``tready`` drops on all eight outputs,
       lossless scoreboard)
   * - R2
     - serious
     - A lone one-beat packet into an idle pipe. The slice empties before ``busy`` rises,
       the root gate closes with the beat in the pin register, and a BIST start is then
       accepted with a beat in the pipe.
     - The root gate stays open for three cycles after each transfer, ``busy`` counts the
       pin register, and BIST's idle check uses the same terms.
     - bist (a lone 16-byte packet after idle, then a start that must be refused)
   * - R3
     - serious
     - After a core reset in mid-flow, the next packet of the flow is passed unchanged, and
       the one after it takes the same-flow shortcut and is converted from zero state.
     - The valid bit is checked for each packet. The shortcut needs a flag that reset,
       BIST and any packet passed unchanged clear. A packet passed unchanged writes
       nothing back.
     - core_reset (two back-to-back packets of the flow without ``flow_start`` after the
       reset, both reported and unchanged)
   * - R4
     - serious
     - Key tables stacked at mid height cover the middle passage, where 358 wires must
       cross and only M6 is free over the macros.
     - Spine of 54 um with the tables back to back within the span of row 1, clear of
       all passages.
     - floorplan check script (no macro over a passage), top global-route overflow zero
   * - R5
     - serious
     - A 60 x 120 um partition leaves 0.04 um2 per cell after the scan flip-flops, below
       the smallest ASAP7 cell, and would run at 63 to 66%.
     - Partition 64.8 x 129.6 um from a count of flip-flops at 0.36 um2 and other cells at
       0.075 um2.
     - floorplan check script (utilization at first placement and at RTL freeze)
   * - R6
     - moderate
     - Packets A then B of different flows. When A's last beat reaches stage 5 the tracker
       already holds B's fields, and A's context is written with B's offset and tag.
     - A write-back word travels with the last beat, filled by each unit, written once at
       stage 5.
     - splits (two flows ending at different offsets back to back, each resumed)
   * - R7
     - moderate
     - Delaying every packet that follows its own flow costs about 6 cycles, 271 cycles per
       transmit packet and 483.7 Gb/s, below the 490 Gb/s goal.
     - Only the A, B, A case with a write-back outstanding waits. A directly following
       packet of the same flow continues from the units' registers.
     - full_load throughput figure, splits (A, B, A with a one-beat B)
   * - R8
     - moderate
     - Tag times block-size ratio gives all eight wire blocks of memory block 100 the tag
       800.
     - The remap adds the data offset within the input block before dividing by the output
       block size.
     - formats (multi-block receive and transmit flows against the reference model)
   * - R9
     - moderate
     - A short core reset during a key write. The core writes the key on the stale request
       while the APB side answers an error or OKAY depending on phase.
     - The core side decides the outcome and returns it with the acknowledge. A request
       that has stayed up since the reset is answered with an error and no effect.
     - core_reset (reset pulses swept across a key-write handshake, outcome and key table
       checked)
   * - R10
     - moderate
     - An APB-domain gate override driving the root-gate enables can reach an ICG at a core
       edge and give a runt pulse.
     - The override is a core-domain register written through the handshake.
     - clock-domain crossing check at sign-off (no APB-domain path into a clock gate)
   * - R11
     - moderate
     - A packet ending inside a PI field leaves a beat without data bytes, and a 4-bit byte
       count multiplies the guard state by x^128.
     - The byte count is 0 to 16 in 5 bits. A beat without data leaves both guard states
       unchanged and still carries ``tlast`` and the write-back.
     - splits (packets ending at every byte of a PI field, packets of PI bytes only)
   * - R12
     - moderate
     - A reset synchronizer output asserting asynchronously into synchronous logic can make
       a key-table write enable metastable and corrupt another key.
     - Each synchronizer output is retimed by one more flip-flop of its domain.
     - core_reset (reset asserted in the cycle of a key write, other keys unchanged)
   * - R13
     - minor
     - A key write in the same cycle as four lookups makes the last lookup take 11 cycles,
       not 10.
     - Worst case stated as 7 + 3 + 1 = 11 cycles, within the 16-beat lookahead.
     - descriptor (uncontended latency figure, contended bound asserted)
   * - R14
     - minor
     - A 4104-byte packet is 257 beats, which gives 494.6 Gb/s, not 495.6.
     - Budget corrected, about 2 cycles per packet left.
     - full_load throughput figure
   * - R15
     - minor
     - Partition outline and row origins off the site and M4 and M6 track grids.
     - Outline of 1,200 sites by 480 rows, origins on the track grid (made stricter by S3).
     - floorplan check script

One budget finding was not upheld. It held that a clock entering at the south edge puts 212
to 280 ps of trunk delay into the east output budget. Port budgets count from the mean
clock arrival at the port registers, and the trunk's delay does not enter them. The long
trunk still costs OCV and clock power, and ``clk`` now enters at mid height on the west
edge with the trunk running north and south from the spine centre.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - With 512-byte wire blocks and 4096-byte memory blocks, the first wire PI leaves
       3,584 bytes before the memory block's PI arrives, and the output application tag
       has no source.
     - The key carries an application tag (bits 31:16) for all output PI. The input
       application tag is checked against it under the key's mask and never copied.
     - formats (unequal block sizes with input tags that differ from the key's), errors
       (masked mismatches)
   * - S2
     - serious
     - A receive flow from wire tag 0xFFFFFFF8 at 512 to 4096 bytes gives memory tags
       0x1FFFFFFF and then 0, because the 32-bit running tag wraps.
     - The running input tag is a 35-bit count in the context (spare bits 29 to 26). The
       expected input tag is its low 32 bits.
     - formats (receive flow across the wrap of the wire tag)
   * - S3
     - serious
     - A partition pitch of 129.6 + 9.6 = 139.2 um puts three of the four rows off the
       27 nm fin grid, by 15, 3 and 18 nm.
     - Channels of 8.64 um and a pitch of 138.24 um, with each lower edge on a multiple of
       1.728 um, the common step of the fin grid and the 0.192 um track grid. The channels
       keep 70% track use (390 wires on 555 tracks).
     - floorplan check script (lower edges on the 1.728 um grid)
   * - S4
     - moderate
     - A pipe enable or a key write during BIST had no defined outcome.
     - While BIST runs, CTRL and KEY_WRITE writes get ``apb_pslverr`` and have no effect.
       BIST leaves all words zero, and keys are written again before pipes are enabled.
     - bist, registers
   * - S5
     - moderate
     - After a short core reset a key write could take effect and still be answered with an
       error.
     - The entry is left wholly old or wholly new, the same in both copies, since both are
       written in one cycle. Software writes it again after the error.
     - core_reset

First placement
---------------

The outline was reviewed again against the first placement at full size.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - The first placement of ``pie_pipe`` ran at 65.1% on 64.8 x 129.6 um, with 6,271
       flip-flops against the 4,650 planned and 900 inferred clock gates that the plan did
       not count.
     - Output skid depth of 2, and an outline of 69.12 x 138.24 um (1,280 sites by 512 rows)
       re-derived from the measured cell area. The partition pitch becomes 146.88 um and the
       die 209.088 x 603.072 um.
     - floorplan check script at every placement (utilization 53 to 59%)

Port and reset changes
----------------------

Timing at the routed top missed on paths from the stream ports into clock-gate enables, from
the reset synchronizer to the ``tready`` outputs and from ``apb_paddr`` to ``apb_prdata``.
The input slices now raise ``tready`` after ``tvalid`` and load on their ready register,
the core reset is retimed twice with ``tready`` reset from the first stage, BIST's idle
check is registered, and the APB slave registers its decode in the setup phase. The
changed plan was reviewed against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - An APB access whose setup phase falls in the last cycle of an APB reset ends while
       the APB logic is still in reset, so a write there is dropped.
     - The setup-phase registers load in every setup phase, reset or not, and
       ``apb_pready`` also waits for the retimed reset.
     - apb_reset (SCRATCH and KEY_DATA1 writes set up at each ``pclk`` edge from three
       before ``presetn`` rises to five after, read back)
   * - C2
     - moderate
     - A packet cut by a core reset had no defined outcome: a source that resumed in mid
       packet would start a new packet from an arbitrary ``tuser``.
     - The interface states that a core reset ends every packet in flight, sources start
       again with a first beat, and cut output packets are not completed.
     - core_reset
   * - C3
     - minor
     - Output ``tvalid`` falls one edge after input ``tready``, against the interface's
       single reset cycle.
     - The interface gives each edge: ``tready`` low from the second edge after
       ``rst_n`` falls, the logic and output ``tvalid`` from the third, no beat moving
       before the fifth edge after it rises.
     - core_reset (input ``tready`` and output ``tvalid`` of all sixteen streams at every
       core reset)
   * - C4
     - minor
     - The hold time of ``tready`` after the last ``tvalid`` was stated three ways.
     - One rule: ``tready`` is high when the slice has room and ``tvalid`` was high in one
       of the four cycles before.
     - a monitor in every run, and gaps of 1 to 6 cycles in a directed case
   * - C5
     - minor
     - The idle terms of a BIST start differed between the plan and the interface.
     - The interface lists the terms once. A pipe that holds part of a packet also shows
       ``busy`` in STATUS, since the ingress counts a packet until it leaves.
     - bist (start refused while a disabled pipe holds part of a packet and its source
       pauses, accepted once the packet is finished)

