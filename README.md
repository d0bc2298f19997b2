# Phalarope-PIE

Phalarope-PIE is the T10 protection-information conversion engine of a 400 GbE RDMA NIC.
It converts data blocks and their 8-byte protection information between the wire format
(512-byte blocks with a CRC16 guard) and the memory format (4096-byte blocks with an IP
checksum guard), and any other mix of the two block sizes and guards, on sixteen 128-bit
AXI4-Stream ports at 1.0 GHz. Eight copies of one hardened pipe partition (`pie_pipe`,
four receive and four transmit) sit in a top level (`pie_top`) that holds the key table,
the descriptor fan-out, the port register slices, the error counters, BIST control and a
32-bit APB4 port. It is built in ASAP7 from hand-written SystemVerilog.

![pie_top of release 1.4, routed](doc/images/pie_top_routed.png)

The picture is the routed top of release 1.4 without its wires: the receive partitions in
the west column, the transmit partitions mirrored in the east column, the two key-table
SRAMs back to back in the spine, and the top's own cells in the spine, the strips and the
margins, with the stream pins at the mouths of the channels.

**Release 1.4: commit 674114f, not signed off.** Release 1.4 mends a fault of the top's RTL:
a KEY_WRITE that an APB reset cut short while the core registers waited after a core reset
could write the cleared KEY_DATA into the key entry (run record release_1_4). The core
registers now load KEY_DATA in the first cycle that their synchronized request shows. The
top is laid out anew with the settings of release 1.2 around release 1.3's partition. It was
built and judged from a clean checkout by `make signoff`. `pie_pipe-eco` gives SIGNOFF PASS
with 29 checks, and `pie_top-r12` gives SIGNOFF OPEN with 28 checks passed, slack, IR drop,
clocks, DRC, LVS, equivalence and the frozen ports, pins, pin order and outline of release
1.0 among them. Its open checks are the mutation score of the testbench at the top (25 of 30
against 26, the same five survivors as before) and release 1.2's target of 45,000 placed
cells (49,761). Every project check passes. The top's setup margin is +9.7 ps (release 1.2:
+44.2 ps), since its clock tree stays later than release 1.2's.

## RTL freeze

The RTL is frozen at commit 541c92b. Releases 1.1, 1.3 and 1.4 change it by patches in `eco/`,
which the build applies to a copy. The partition outline is 69.12 x 138.24 um (1,280
sites by 512 rows) and the die 209.088 x 603.072 um, fixed by the placed utilization of
`pie_pipe`, 55.7% against the target of 56% (check-floorplan on pipe_route_5). The outline
is a goal of the locked limits at both levels. Coverage runs in CI from this commit on, and
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the release run release_1_4 (commit 674114f, a clean checkout,
`make signoff`): the partition of release 1.0 with its two ECOs (`pie_pipe`, 25,361 cells),
the top of release 1.4 around it (`pie_top`), their sign-off runs `pie_pipe-eco` and
`pie_top-r12`, and the project's checks on their final netlists, DEFs and extracted wires.
Release 1.3's figures, where they differ, are in run record release_1_3.

| target | specification | result | run, commit |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | pie_pipe setup +0.0575 ns, hold +0.0124 ns; pie_top setup +0.0097 ns, hold +0.0073 ns at the fast corner (release 1.2: +0.0442 and +0.0081 ns) | sign-off runs of release_1_4 (674114f) |
| flat timing across both levels | every mode and corner | func slow setup +0.010 ns, fast hold +0.007 ns; across the partition boundary +0.051 ns setup and +0.021 ns hold (release 1.1: +0.014 ns); shift mode setup +0.146 ns (release 1.1: +0.212 ns, in `signoff/pending`), hold +0.006 ns, with both layouts extracted as at sign-off | flat-timing in release_1_4 (674114f) |
| pie_pipe sign-off | SIGNOFF PASS | PASS, 29 checks (`pie_pipe-eco`, with the ECOs' frozen check and goals, and the lock) | release_1_4 (674114f) |
| pie_top sign-off | SIGNOFF PASS | OPEN, 28 checks pass (slack, IR, electrical, clocks, crossings, equivalence, DRC, LVS, gate-level simulation, coverage, frozen, levels, lock among them); mutants (25 of 30) and the goal of 45,000 placed cells (49,761) open, in `signoff/pending` | release_1_4 (674114f) |
| top cells | at most 45,000 routed cells (release 1.2) | 49,761 (48,119 in release 1.2): synthesized logic 27,312, hold cells 5,620, clock tree 1,356, port buffers 2,743, repair buffers and rebuilt logic 12,730, counted by origin in the plan (Cells) | release_1_4 (674114f); top_area_1, top_area_2 |
| top standard-cell power | below 31.6 mW at full load (release 1.2) | 30.16 mW at full load, 15.59 mW with two pipes, 11.40 mW idle (30.77, 15.53 and 11.26 mW in release 1.2) | check-power in release_1_4 (674114f) |
| full-load power | measured by sign-off | 218.8 mW at the typical corner for the chip, each partition with its own run (estimate: SRAMs at the figures of the specification) | release_1_4 (674114f) |
| partition utilization | 56% at RTL freeze | 55.7% placed, 59.2% routed with taps | pipe_route_5; check-channels in release_1_4 (674114f) |
| channels between partitions | at most 10 um | 8.64 um, no cells | check-channels in release_1_4 (674114f) |
| SLVT share of cells | at most 32% | pie_pipe 1.6%, pie_top 2.6% | check-cells in release_1_4 (674114f) |
| idle standard-cell power | at most 15% of full load | 9.60% (11.96 of 124.50 mW of standard cells, typical corner) | check-power with extracted wires in release_1_4 (674114f) |
| two-pipe standard-cell power | at most 35% of full load | 31.81% (39.60 of 124.50 mW) | check-power in release_1_4 (674114f) |
| flops behind a clock gate | at least 90% | 91.91% over the chip (pie_pipe 99.9%, pie_top alone 50.8%) | check-cells in release_1_4 (674114f) |
| unit clock gates of an idle pipe | each unit gate open only while its unit works (the plan, Clock gating) | 0 edges of all 64 unit gates in idle cycles with the root gates held open | check-gates in release_1_4 (674114f) |
| SRAM enable cycles | equal to access cycles in all three workloads | equal for all 18 SRAMs in all three workloads, 0 mismatches | check-sram in release_1_4 (674114f) |
| static IR drop | at most 3% per rail at 1.25 x full-load power, shared 0.5% and 1.9% | pie_pipe 0.17%; pie_top VDD 1.49%, VSS 1.50% at full load; both levels summed at 1.25 x: 2.08% on the worse rail | sign-off runs and check-ir in release_1_4 (674114f) |
| descriptor latency | at most 8 cycles without contention | 7 cycles; 11 with four lookups and a key write | bench descriptor run in release_1_4 (674114f) |
| guard accumulation | one cycle per beat | one-cycle CRC and checksum loops, timed at 1.0 GHz in sign-off | pie_pipe-eco sign-off run in release_1_4 (674114f) |
| payload throughput | at least 490 Gb/s per direction | 494.66 Gb/s | bench full_load run in release_1_4 (674114f) |
| cells | about 217,000 with 18 SRAMs | 8 x 25,361 routed pie_pipe + 49,761 routed pie_top = 252,649 (the plan gives them by origin) | release_1_4 (674114f) |
| coverage | sign-off coverage check | passes at both levels on the patched RTL | release_1_4 (674114f) |
| mutants | 26 of 30 and 14 of 20 | pie_pipe 28/30 and 20/20 on the patched RTL (survivors #1 and #6); pie_top 25/30 (83.3%, listed in pending) and 20/20; own proofs show that survivors #0 (with every register zero at power-up), #3 and #19 change no output of the top, #9 only on a condition, #8 undecided | release_1_4 (674114f); proofs in top_mutants_3 |
| scan | every chain shifts a flush pattern in and out at 100 MHz | 0 wrong bits in every chain: pie_pipe 4 chains, 5,914 flops; pie_top 5 chains, 56,615 flops with the partitions, the top's own in the order of the clock tree | check-scan-pipe, check-scan-top in release_1_4 (674114f) |
| BIST | march C- on all 18 SRAMs over APB, on the final netlists | pass at both levels, every word of all 18 SRAMs zero after each BIST | check-bist-pipe, check-bist-top in release_1_4 (674114f); a stuck data bit and a stuck address bit each fail it in `make checks-bad` |
| four-state reset check | no control output unknown after each reset | every control output known after each reset alone, at power-up and in mid-traffic, and an access in the first cycle after each reset completes, on the patched RTL and on the final netlists | check-xcheck, check-xcheck-netlist in release_1_4 (674114f) |
| APB response after a short core reset | response stable while the APB side can load it (the plan, APB and the core-domain handshake) | no change of the response registers within a `pclk` period before any load, with core resets of 4 to 16 cycles swept across 84 core-register reads | check-response in release_1_4 (674114f); fails with release 1.0's core registers (35 failures) in `make checks-bad`, run on the release build after the release run |
| KEY_WRITE cut short by an APB reset | the entry wholly old or wholly new, the same in both copies (the interface, Requests that meet) | wholly old or new on `u_rx0` and `u_tx0` in all 273 trials: a 4-cycle core reset, a key write from its last cycles to 40 cycles after it, and an APB reset swept in 0.5 ns steps over 45 ns at three `pclk` phases | bench `apb_reset` run in both sign-off runs of release_1_4 (674114f), on the RTL and the netlists; fails with release 1.3's core registers (60 of 273 trials cleared) in `make checks-bad`, run on the release build after the release run |

The top alone has 50.8% of its flip-flops behind a clock gate, since the output slices' data
registers and the error counters have none. Figures on paths, power or IR drop that touch
the SRAMs rest on the fakeram views, which have typical timing only, and are estimates.
The IR drop is measured at full-load power with the bumps fed as 16 um pads. Maps of the
drop of each rail at each level, at 1.25 times full-load power, are in `doc/images`
(`ir_pie_top_VSS.png` and the like).

## Release 1.4

Release 1.4 is commit 674114f. Its run (run record release_1_4) took 2 hours 47 minutes on
this machine: 12 minutes for synthesis, the layouts of release 1.0, the partition's ECOs, the
new top, the views and the hand-off, 40 for the partition's sign-off run, and 74 for the
top's, with the project's layout checks beside it until 114 minutes after its start.

Closed in this release:

- A KEY_WRITE that an APB reset cut short while the core registers waited after a core reset
  could write the cleared KEY_DATA into the entry, all zero in both copies. The core
  registers now load KEY_DATA0 to KEY_DATA3 in the first cycle that their synchronized
  request shows, within four core cycles of its rise and before an APB reset can clear them,
  and a key write stores that copy (`eco/key_load.patch`, plan, section APB and the
  core-domain handshake). The wait after a core reset and the stale rule of release 1.3 are
  unchanged. The top, which the fix gives one more register, is laid out anew with the
  settings of release 1.2 around release 1.3's partition, with the ports, pins, pin order
  and outline of release 1.0 (frozen check).
- The bench patch `eco/bench_key_reset.patch` adds 273 trials to the `apb_reset` run: a
  4-cycle core reset, a KEY_WRITE set up from the reset's last cycles to 40 cycles after
  it, and an APB reset swept in 0.5 ns steps over the 45 ns after the core reset at three
  `pclk` phases, each trial probed on `u_rx0` and `u_tx0`. With release 1.3's core registers
  the run fails in 60 trials with the entry cleared, as `make check-key-load-bad` (in `make
  checks-bad`) shows, and it passes on the patched RTL.
- The plan states when the core side loads KEY_DATA0 to KEY_DATA3 and what an APB reset
  then leaves (section APB and the core-domain handshake). The interface's rule for a
  KEY_WRITE cut short and the top's crossing declaration for KEY_DATA stand as written.
- Hold across the partition boundary in flat timing is +21 ps, above release 1.1's +14 ps,
  so its row has left `signoff/pending`. The new layout's clock tree arrives 49 ps earlier
  than release 1.3's (514 ps mean at the slow corner); nothing else was changed for it.

Open:

- `pie_top` is not signed off: the mutation score at the top is 25 of 30 against 26, with
  the same five survivors as in releases 1.0 to 1.3, and three attempts have missed it (run
  record top_mutants_3). No stimulus of the bench reaches a survivor. The project's own
  proofs (`make check-mutant-proofs`, about an hour at 5 proofs side by side, not in `make
  checks`, last run on release 1.2's RTL, which the patches leave unchanged where the
  survivors sit) show that #0 (with every register zero at power-up), #3 and #19 change no
  output of the top, and six mutants that the bench catches fail the same proofs. #9 is
  proved only on a condition on the context store's contents that no proof here shows, and
  #8 stays undecided. The command's own proof, which would set such mutants aside, stopped
  at a CPU limit of 20 s with an empty log at every patience tried (4, 12 and 30), but with
  two survivors unproved the row in `signoff/pending` does not claim a fault of the command.
- The top's margins stay below release 1.2's: setup +9.7 ps against +44.2 ps, and 49,761
  placed cells against 48,119 and the target of 45,000 (goal open in `signoff/pending`),
  5,620 of them hold cells against 3,929. Its tree has 1,127 leaf buffers at depths of 7 to
  15, against release 1.2's 1,070 at 6 to 13 and release 1.3's 1,226 at 7 to 17, and the port
  budgets, counted from the mean clock arrival with 5% derates on both clock paths, ask more
  hold of the port paths. No attempt to recover it was made in this release.
- Setup in shift mode stays lower than in release 1.1, with margin: +0.146 ns against
  +0.212 ns, on the test bypass of `presetn` to the APB outputs (`signoff/pending`).
- The new test has listed weaknesses (run record release_1_4): it finds the old fault only
  at `pclk` phases of about 3.5 to 6.5 ns after `rst_n` rises, at 20 of the 91 APB reset
  times of each phase; it sets up a write inside the core reset at one phase only, in the
  reset's first cycle; and a mix in the entry's bits 127:80, which hold no key field and are
  zero in both values, would not show. Those of release 1.3's tests stand: the sign-off
  bench cannot see the response fault, which only the checker catches; the second reported
  context sequence catches its old fault on 4 of 8 pipes; the context cases depend on
  timing.
- The BIST term of the ingress enable of release 1.1 clears a pipe's chain flag before
  BIST; its loss shows at no port, so no test catches it (run record ingress_gate_eco).
- Figures that rest on the typical-only SRAM views are estimates.

## Release 1.3

Release 1.3 is commit cf63dc2. Its run (run record release_1_3) took 2 hours 14 minutes on
this machine: 21 minutes for synthesis, the layouts of release 1.0, the ECOs, the new top, the
views and the hand-off, 24 for the partition's sign-off run, and 60 for the top's, with the
project's layout checks beside it until 88 minutes after its start.

Closed in this release:

- A context read is granted again only once the first beat of the last packet that read has
  left the checker, so packets that read no context between two that do no longer let the
  second reload the read register under the first (plan, section Hazards). The fix is the
  patch `eco/context_read.patch`, built as a second functional ECO on the routed partition
  of release 1.0 in the same run as the ingress gate's: 7 cells added, 6 removed, 0 moved or
  resized, 30 nets routed again, within the bounds of the plan (section Context busy flag
  in release 1.3). The partition's timing is that of release 1.1.
- After a core reset the core registers take no request for 31 cycles, so a response that
  the APB side saw acknowledged before the reset is loaded before any new answer, and a
  request counts as stale while it has been up since the reset (`eco/core_settle.patch`,
  plan, section APB and the core-domain handshake). The top, which the fix gives 5 more
  registers, is laid out anew with the settings of release 1.2 around the ECO'd partition,
  with the ports, pins, pin order and outline of release 1.0 (frozen check).
- Two bench patches add the tests: the reported context sequences and four variants on all
  eight pipes with slow outputs (`splits` run), and core resets of 4 to 16 cycles swept
  across 84 core-register reads (`core_reset` run) with a checker of the APB response
  registers (`tb/pie_response_check.sv`) that only the project's own simulations load,
  since the sign-off command's bench may not reach inside the design (`make check-response`,
  in `make checks`). On release 1.2's RTL the first run fails with 60 errors and the second,
  with the checker, with 35. Both pass on the patched RTL.
- The interface, plan and integration notes state the partition's input handover, the wait
  cycles of core-register accesses, the release of an APB reset, what sets a STATUS busy
  bit, that CTRL writes and KEY_WRITE are refused during BIST, the values of a KEY_WRITE cut
  short by an APB reset, and the BIST procedure's first step.

Open, and carried into release 1.4 above where they remain:

- `pie_top` is not signed off: the mutation score at the top is 25 of 30 against 26, with
  the same five survivors as in releases 1.0 to 1.2, and three attempts have missed it (run
  record top_mutants_3). No stimulus of the bench reaches a survivor. The project's own
  proofs (`make check-mutant-proofs`, about an hour at 5 proofs side by side, not in `make
  checks`, last run on release 1.2's RTL, which the patches leave unchanged where the
  survivors sit) show that #0 (with every register zero at power-up), #3 and #19 change no
  output of the top, and six mutants that the bench catches fail the same proofs. #9 is
  proved only on a condition on the context store's contents that no proof here shows, and
  #8 stays undecided. The command's own proof, which would set such mutants aside, stopped
  at a CPU limit of 20 s with an empty log at every patience tried (4, 12 and 30), but with
  two survivors unproved the row in `signoff/pending` does not claim a fault of the command.
- The top's margins are smaller than release 1.2's: setup +9.4 ps against +44.2 ps, and
  50,094 placed cells against 48,119 and the target of 45,000 (goal open in
  `signoff/pending`), 5,861 of them hold cells against 3,929. Release 1.2's top, built again
  on this machine from commit af4466a, gave its own figures exactly, so the change is the
  layout's: the tree builder clustered the same registers into 1,226 leaves instead of
  1,070, three levels deeper and 40 ps later, and the port budgets, counted from the mean
  clock arrival with 5% derates on both clock paths, then asked more hold of every port
  path. No attempt to recover it was made in this release.
- Two slacks stay lower than in release 1.1, both with margin: hold across the partition
  boundary in flat timing (+11 ps against +14 ps) and setup in shift mode (+0.143 ns against
  +0.212 ns), on the test bypass of `presetn` to the APB outputs. Both stand in
  `signoff/pending`.
- The new tests have listed weaknesses (run record release_1_3): the sign-off bench cannot
  see the response fault, which only the checker catches; the second reported context
  sequence catches the old fault on 4 of 8 pipes; the context cases depend on timing.
- The BIST term of the ingress enable of release 1.1 clears a pipe's chain flag before
  BIST; its loss shows at no port, so no test catches it (run record ingress_gate_eco).
- Figures that rest on the typical-only SRAM views are estimates.

## Release 1.2

Release 1.2 is commit 9cc3758. Its run (run record release_1_2) took 2 hours 9 minutes on
this machine: 21 minutes for synthesis, the layouts of release 1.0 and the ECO, the new top,
the views and the hand-off, 24 for the partition's sign-off run, and 78 for the top's with
the project's layout checks beside it. It changes only the top. The partition is release
1.1's, and the RTL, bench, outline, floorplan and partition sites stay as they were.

Closed in this release:

- The top's cells are counted by class and cause (run record top_area_1), and each class
  was cut at its cause (run record top_area_2). Synthesis under the register policy free,
  with the AOI and OAI gates of the smallest drives, merges the enables into the data
  logic and absorbs inverters behind the flip-flops' inverted outputs (31,003 to 27,380
  cells). Hold is repaired to 0 ps on the global routes and 3 ps routed, hold cells go in
  first at the split of each stream input bit, so that an input's budget is paid once for
  both slice registers, and the scan chains are stitched again in the order of the built
  tree (9,303 to 3,929 hold cells). The top holds 48,119 placed cells against 57,132, and
  its own cells take 30.8 mW at full load against 31.6.
- The top's last hold check after routing reads sign-off's constraints of both modes, so
  that it finds the same reference register for the port budgets as sign-off, and checks
  the scan inputs too (it read some stream input paths 3 to 5 ps better than sign-off).
- Setup at the top is +44.2 ps and hold +8.1 ps, against +5.2 and +1.7 ps, with the
  ports, pins, pin order and outline of release 1.0 unchanged (frozen check).
- The new configuration `pie_top-r12` judges the top, with a goal of 45,000 placed cells;
  `make signoff`, `make handoff` and the checks take the new top, and CI synthesizes it
  and runs its early check.

Open, and carried into release 1.3 above where they remain:

- `pie_top` is not signed off: the mutation score at the top is 25 of 30 against 26, as in
  releases 1.0 and 1.1, since RTL and bench are unchanged, and three attempts have missed
  it (run record top_mutants_3). No stimulus of the bench reaches a survivor: every output
  of the top matched the original in every cycle of the twelve runs for all five. The
  project's own proofs (`make check-mutant-proofs`, about an hour at 5 proofs side by side,
  not in `make checks`) show that #0 (with every register zero at power-up), #3 and #19
  change no output of the top, and six mutants that the bench catches fail the same proofs
  (`make check-mutant-proofs-bad`). #9 is proved only on a condition on the context store's
  contents that no proof here shows, and #8 stays undecided with its partition whole at the
  top after up to two hours. So the row in `signoff/pending` stays with that evidence. The
  command's own proof, which would set such mutants aside, stopped at a CPU limit of 20 s
  with an empty log at every patience tried (4, 12 and 30), but with two survivors
  unproved the row does not claim a fault of the command.
- The top holds 48,119 placed cells against the release's target of 45,000 (goal open in
  `signoff/pending`). The largest class left is setup repair's buffering after placement
  (7,229 cells), which a pass over the whole design puts in once reset paths still fail
  after resizing; a planned reset tree with sign-off's bound on the test bypass removed
  that pass but left setup below release 1.1's, as did slice registers placed beside the
  partitions' pins (run record top_area_2).
- Two slacks are lower than in release 1.1, both with margin: hold across the partition
  boundary in flat timing (+12.1 ps against +14 ps), since the routed hold repair now keeps
  3 ps, and setup in shift mode (+0.137 ns against +0.212 ns), on the test bypass of
  `presetn` to the APB outputs. Both stand in `signoff/pending`.
- The BIST term of the ingress enable of release 1.1 clears a pipe's chain flag before
  BIST; its loss shows at no port, so no test catches it (run record ingress_gate_eco).
- Figures that rest on the typical-only SRAM views are estimates.

## Release 1.1

Release 1.1 is commit 46d380b. Its run (run record release_1_1) took 2 hours 6 minutes on
this machine: 10 minutes for synthesis, both layouts of release 1.0, the ECO and the views,
24 for the partition's sign-off run, and 86 for the top's with the project's layout checks
beside it.

Closed in this release:

- The ingress unit's clock gate of an enabled pipe no longer runs while the pipe is idle
  (`signoff/pending` row ingress_gate, gone). The change is a functional ECO on the routed
  partition of release 1.0 (run record ingress_gate_eco): the RTL fix is the patch
  `eco/ingress_gate.patch`, applied by the build to a copy of the frozen RTL; the patch of
  the netlist is found by value from that copy's synthesis, placed on free sites with every
  other cell locked, and routed incrementally. 4 cells are added, 3 removed, and the pins,
  pin order, outline, clock tree and every other cell stay as they were (the sign-off
  command's frozen check against the release 1.0 DEF, with goals from the plan, section
  Ingress gate in release 1.1). The top's layout is that of release 1.0, and its GDS is
  merged with the new partition.
- The unit gate check (`make check-gates`): 0 edges of every unit gate in idle cycles of
  enabled pipes on the final netlists, against 500 a pipe in release 1.0, which it fails.
- The ECO's bench patch `eco/bench_ingress_gate.patch` adds a flow chained in every pipe,
  then BIST, then a packet that must find its context invalid.
- `make signoff` builds release 1.0, applies the ECO and judges the ECO's configurations;
  `make handoff` delivers the ECO'd levels; CI runs the ECO configurations' lock, design and
  bench checks.

The open items of release 1.1, the top's mutation score among them, are carried into
release 1.2 above. The ECO's power gain is in an enabled idle pipe whose root gate is held
open (1.11 mW a pipe). Release 1.1's top (`make eco-top`, judged by `signoff/pie_top_eco.toml`)
and that power measurement (`make gate-power`, `scripts/gate_power.py`) run at commit
af4466a; release 1.3 changes the top's RTL, so its tree no longer builds that top.

## Release 1.0

Release 1.0 is commit 39647e7 (run record release_1_0, 3 hours 7 minutes). `pie_pipe` gave
SIGNOFF PASS with 28 checks and `pie_top` SIGNOFF OPEN with 28 checks passed and the same
mutation score open. Its layouts are the start of release 1.1's ECO, and `make signoff-base`
judges them again with the base configurations `signoff/pie_pipe.toml` and
`signoff/pie_top.toml`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, integration notes, constraint derivation, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the reference model and the self-checking top-level testbench, SRAM and cell models for simulation |
| `eco/` | the ECOs' patches of the RTL and the patches of the locked testbench, applied by the build in a fixed order to a copy of the checkout |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings by level and the floorplan, power grid, pin, scan, clock tree and view scripts |
| `tools/` | everything that names a particular tool: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks (floorplan, scan flush, cells, unit gates, power, IR budget) and the CI steps |
| `tests/` | the benches of the project's checks (scan, BIST, four-state, unit gates) and their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges
every level, and the synthesis, place-and-route, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator and KLayout.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels on the frozen RTL and bench, applies the ECOs'
patches to a copy of the checkout and runs the lock, design and bench checks of the
release's configurations (`pie_pipe-eco`, `pie_top-r12`), takes the partition through
global placement with checks for unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supplies, proves that netlist equal to the RTL, synthesizes
both tops (release 1.0's and the patched one), runs the early sign-off on the partition and
on both tops, and holds the placed partition to the floorplan and scan targets. A trial on
a clean checkout of 674114f passed 15 of 15 steps in 34 minutes at three threads a level
(`CI_THREADS=3`), beside the release 1.4 run at 8 threads. The two levels' function checks,
side by side, take most of that time.

`make signoff` builds the layouts of release 1.0 from the checkout, the partition's ECOs on
them (`make eco`), the top laid out anew around the ECO'd partition (`make top-r12`), with
the top of release 1.0 as the start of its frozen check, writes the hand-off views (`make
handoff`: GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each level), runs the
sign-off command on `pie_pipe-eco` and `pie_top-r12`, recording its figures in
`runs/signoff.csv`, and runs the project's own checks (`make checks`) on the final views:
scan flush, four-state reset check, BIST, unit gates and flat timing on the final netlists,
SLVT share and gated flops, channels, SRAM enables, workload power by level with the SRAMs
apart, the APB response check on the patched bench, the IR budget and the IR maps. The
checks that read only layouts run beside the top's sign-off run. It fails at the end if any
of these failed. `make checks-bad` shows each of those checks failing on a bad input, the
unit gate check on the release 1.0 netlists and the response check with release 1.0's core
registers, and the bench's `apb_reset` run failing with release 1.3's core registers
(`make check-key-load-bad`). `make checks CHECK_RELEASE=base` runs the checks on release 1.0's levels, and
`make signoff-base` judges them with the base configurations. Other targets: `make
synth-pipe`, `make synth-top`, `make synth-top-r12`, `make place-pipe`, `make route-pipe`,
`make gds-pipe`, `make views`, `make place-top`, `make gds-top`, `make top-views`, `make
place-top-r12`, `make grt-top-r12`, `make gds-top-r12`, `make top-r12-views`, `make eco-src`,
`make eco-synth`, `make eco-patch`, `make eco-pipe`, `make eco-views`, `make sim`, `make
eco-sim` (the patched bench with the response checker), `make eq-pipe`, `make
check-mutant-proofs`, `make pictures`, `make picture-top-r12`. `build/` may be a link to a
folder elsewhere. Layouts are built at 8 threads (`NUM_CORES=8`, the default), and a run
repeats exactly at the same count.

## Hand-off views

`make handoff` writes the views of release 1.4, the ECO'd partition and the top laid out
around it, into `build/handoff/pie_top/` and `build/handoff/pie_pipe/`
(`HANDOFF_RELEASE=base` gives those of release 1.0). The routed
databases stay in `build/r12/pie_top/place/6_final.odb` and
`build/eco/pie_pipe/place/6_final.odb`, with `6_final.def` beside each.

| view | files |
|---|---|
| GDS | `pie_top.gds` with the partitions' layout merged, `pie_pipe.gds` |
| LEF | `pie_top.lef` with its VDD and VSS bump pins on M9, `pie_pipe.lef` |
| Liberty | `LEVEL_slow.lib`, `LEVEL_fast.lib`, `LEVEL_typical.lib`, each written in a session of its own |
| netlist | `LEVEL.v`, with the scan chains stitched |
| SPEF | `LEVEL.spef`, the final layout's extracted wires |
| SDC | `LEVEL_func.sdc` and `LEVEL_shift.sdc` with `LEVEL_ports.sdc` and `pie_drive.sdc`, and the flow's and the views' variants |

The integration document (Phalarope-PIE integration) gives the pin map, clocks and resets,
bump sites and currents, scan and BIST, the views and the known limits.

