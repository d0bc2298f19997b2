Survivors of the top's mutant draw, third attempt
=================================================

The top's mutants check catches 25 of the 30 drawn mutants, against 26 (release 1.1 run,
configuration ``pie_top-eco``). The survivors are #0 (march 0 of ``u_tx0``'s context store
loses its finishing reset), #3 (the insert unit's clock gate of ``u_rx3`` held open), #8
(the ingress unit's clock gate of ``u_tx0`` held open), #9 (a tracker state bit of
``u_rx3`` stuck at 0) and #19 (a root gate's transfer history loses its reset). This
attempt looked for a test that catches each survivor and, where none could exist, for an
own proof that it changes no output of the top. The draw, its seed, the design and the
bench are unchanged, so the score is the one of the release 1.1 run.

Tests
-----

A copy of the testbench, outside the project, recorded every output port of the top in
every cycle of the twelve runs, for the original RTL and for each survivor (the mutated
netlist of the sign-off command's mutants check, built with Verilator). For all five
survivors, every output of every run matched the original in every cycle, data while
``tvalid`` is low included. No stimulus of the bench reaches them.

The cases in which each survivor could show were then worked out from the RTL.

- #0 only changes the march in the second cycle of a core reset that meets the march's
  last operation, and only for one cycle inside the reset. Outside reset the mutated
  march never sets ``finishing``, but march 1 runs in step with march 0 and gives the same
  busy and done terms. A reset of one cycle would carry the pulse out of reset, but the
  interface requires every reset to be held for at least four cycles.
- #9 needs a tracker position with no PI field open and PI bytes counted. The tracker
  never makes one, and the context store holds only positions that the tracker wrote.
- #3 and #8 let the registers of an idle unit load in cycles in which the original's unit
  gate is closed. Whether that can change an output depends on what the other units
  present to the idle unit, and no run of the bench showed a difference. The proofs below
  settle #3 and leave #8 open.

So no test was added. The bench in ``eco/`` is unchanged.

Proofs
------

``make check-mutant-proofs`` builds a miter of the original and the mutated RTL (ECO
patch applied) for each survivor and proves with ABC that no output differs, under the
interface's reset rule: the reset is asserted in the first four cycles, every later reset
is held for at least four, and outputs are compared from the ninth cycle, the fifth edge
after the first reset can end. The outputs compared are the ports of the proof's top and
the inputs of every module that it cuts out. ``scan_en`` and ``test_mode`` are held at 0,
as the sign-off configuration's ``[[inserted]]`` table holds them. A partition proof
covers the top, since the top sees a partition only at its ports. The window was the
fifth cycle in release 1.1. It moved to the ninth because the top's partitions take their
reset two edges after the top's logic, and an earlier window compared partition registers
that had not yet been reset.

Each proof's counterexample is now replayed on the miter, and the check prints the
output pairs that differ. ``make check-mutant-proofs`` ran on the release build with the
ECO's RTL from 18:29 to 19:35, five proofs side by side, bound by #8's time limit, and
ended with exit status 2. It printed "1 of 5 mutants not proved equivalent", counting #9's
proof on its condition as a proof. The check now reports such a proof apart, and a rerun
of #9 and #19 gave "proved equivalent on the stated condition only" for #9.

======== ======================================= ========== ==================== ===========
mutant   proof                                   power-up   engine               result
======== ======================================= ========== ==================== ===========
#0       partition: ingress, checker and context all zero   ``dprove``           proved,
         store, the other units cut out                                          490 s
#3       partition: checker, insert unit and     free       ``pdr``              proved,
         egress, the other units cut out                                         197 s
#8       top: ``u_tx0`` whole, the other seven   all zero   ``pdr``              undecided,
         partitions cut out                                                      timed out
#9       tracker alone, on the condition below   all zero   ``scorr``, ``pdr``   proved on
                                                                                 the
                                                                                 condition,
                                                                                 9 s
#19      top: the other blocks cut out           free       ``pdr``              proved,
                                                                                 0.2 s
======== ======================================= ========== ==================== ===========

The caught mutants #22 and #14 (the top's proof), #10 (the context proof), #7 and #2 (the
insert proof) and #95 (the tracker proof, condition included) each fail their proof with
a difference at the ninth cycle or shortly after (``make check-mutant-proofs-bad``).
"All zero" is the start that the sign-off command's own proof uses. "Free" is one free
state shared by both copies.

What each survivor's attempt showed:

- #0 at the top with the context store as the only unit of ``u_tx0`` differs at the cut-out
  tracker's ``context_position``. The context word register has no reset, and in the
  cycles before the partition's reset arrives the two copies load it in different cycles.
  With all registers zero it stayed undecided after 900 s. At the partition with only the
  context store kept, it differs in the second cycle of a reset that meets the last
  operation of a full march (frame 5,128): ``bist_running`` is high there in the mutant,
  and the cut-out ingress may request a read. With the ingress and the checker kept, which
  hold those requests low in reset, ``pdr`` stayed undecided after 2,400 s with either
  power-up, and ``dprove`` proves it with all registers zero. With a free power-up
  ``dprove`` reduced the miter to 533 registers and stayed undecided after 1,200 s.
- #3 with the whole partition stayed undecided after 1,800 s with either power-up, and
  with ``u_rx3`` whole at the top after 3,300 s. With the checker cut out, it differs at
  the checker's ``check_ready``, since the insert unit's overflow register is computed in
  every clocked cycle from the checker's counts, which are free there. With the checker
  kept it is proved.
- #8 with the whole partition differs at ``desc_req_valid`` in the ninth cycle, after a
  descriptor response in the sixth that the partition never requested. The interface
  gives a response 5 to 9 cycles after a request, so the top never does this. With
  ``u_tx0``'s ingress as its only unit at the top, it differs after the cut-out checker
  retires a packet that was never dispatched. With ``u_tx0`` whole at the top, the miter
  has 30,281 registers, and ``pdr`` stayed undecided after 3,300 s, in the check, which
  stopped it at 3,900 s, and in a run of its own with a limit of 7,000 s. ``dprove`` had not finished its first reductions after 40
  minutes.
- #9 at the tracker alone differs, since a free ``context_position`` can load the state.
  With the condition that a packet which continues a flow from the context store
  (``packet_mode`` 1, not passed unchanged) loads either an open PI field or no PI bytes,
  the mutant changes no output of the tracker. The store returns, for a valid context,
  the word that the checker last wrote, whose position fields are the tracker's own, but
  a proof of that path through the two SRAMs and the in-flight table was not had. One try
  kept the partition whole but for the insert unit and egress, replaced the lower context
  SRAM by a model that keeps the position fields of one free address and returns every
  other word with the condition met, assumed that BIST starts only while the partition is
  not busy, and asked whether a loaded position can break the condition. ``dprove`` stayed
  undecided after 1,358 s, and the model was not kept. #9 is therefore not proved.
- #19 is proved as in release 1.1, now with the later window.

Result
------

#0, #3 and #19 are proved to change no output of the top. #9 is proved only under the
condition on the context store, and #8 stays undecided. The row ``pie_top*:mutants:all``
stays in ``signoff/pending`` with the score of 25 of 30, and no release was made. This is
the third attempt that has missed the bar.

The sign-off command's own proof, which would set these mutants aside, stopped at a CPU
limit of 20 s with an empty log at patience 4, 12 and 30 in release 1.1. It was not run
again, since neither the design nor the bench changed.

Not run: a proof of #9's condition with more time, and a proof of #8 with more time or with
the partition's input rules written as assumptions.
