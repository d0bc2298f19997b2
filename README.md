# Phalarope-PIE

Phalarope-PIE is the T10 protection-information conversion engine of a 400 GbE RDMA NIC.
It converts data blocks and their 8-byte protection information between the wire format
(512-byte blocks with a CRC16 guard) and the memory format (4096-byte blocks with an IP
checksum guard), and any other mix of the two block sizes and guards, on sixteen 128-bit
AXI4-Stream ports at 1.0 GHz. Eight copies of one hardened pipe partition (`pie_pipe`,
four receive and four transmit) sit in a top level (`pie_top`) that holds the key table,
the descriptor fan-out, the port register slices, the error counters, BIST control and a
32-bit APB4 port. It is built in ASAP7 from hand-written SystemVerilog.

![pie_top after placement](doc/images/pie_top_placed.png)

The picture is the top after placement (release 1.0, unchanged in release 1.1): the receive partitions in the
west column, the transmit partitions mirrored in the east column, the two key-table SRAMs
back to back in the spine, and the stream pins at the mouths of the channels.

**Release 1.1: commit 46d380b, not signed off.** Release 1.1 changes the released partition by a
functional ECO on the routed database of release 1.0: the ingress unit's clock gate no longer
runs in the idle cycles of an enabled pipe (run record ingress_gate_eco). It was built and
judged from a clean checkout by `make signoff` (run record release_1_1): the layouts of
release 1.0, the ECO on them, the sign-off command on the ECO's configurations
`pie_pipe-eco` and `pie_top-eco`, and the project's checks on the ECO's final netlists.
`pie_pipe-eco` gives SIGNOFF PASS with 29 checks, its frozen check and its goals on the
ECO (4 cells added, 3 removed, 0 resized or moved, 17 nets rerouted) among them. `pie_top-eco`
gives SIGNOFF OPEN: 29 checks pass, slack, IR drop, DRC, LVS, its frozen check and the
levels check on the ECO'd partition among them, and the one open check is again the mutation
score of the testbench at the top, 25 of 30 against 26. Every project check passes, the new
unit gate check with no unit gate edge in an idle cycle (500 a pipe in release 1.0). The
commits after 46d380b add the release's records, this README, and a third attempt at the
top's mutation score (run record top_mutants_3), which proved three of the five survivors
to change no output of the top and left the score, the design and the bench as they were.

## RTL freeze

The RTL is frozen at commit 541c92b. The partition outline is 69.12 x 138.24 um (1,280
sites by 512 rows) and the die 209.088 x 603.072 um, fixed by the placed utilization of
`pie_pipe`, 55.7% against the target of 56% (check-floorplan on pipe_route_5). The outline
is a goal of the locked limits at both levels. Coverage runs in CI from this commit on, and
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the release run release_1_1 (commit 46d380b, a clean checkout,
`make signoff`): the layouts of release 1.0 with the ingress gate ECO on the partition
(`pie_pipe`, 25,361 cells), the top's layout of release 1.0 holding it (`pie_top`), their
sign-off runs `pie_pipe-eco` and `pie_top-eco`, and the project's checks on their final
netlists, DEFs and extracted wires.

| target | specification | result | run, commit |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | pie_pipe setup +0.0575 ns, hold +0.0124 ns; pie_top setup +0.0052 ns, hold +0.0017 ns at the fast corner | sign-off runs of release_1_1 (46d380b) |
| flat timing across both levels | every mode and corner | func slow setup +0.010 ns, fast hold +0.002 ns; across the partition boundary +0.012 ns setup and +0.014 ns hold; shift mode setup +0.212 ns, hold +0.002 ns, with both layouts extracted as at sign-off | flat-timing in release_1_1 (46d380b) |
| pie_pipe sign-off | SIGNOFF PASS | PASS, 29 checks (`pie_pipe-eco`, with the ECO's frozen check and goals) | release_1_1 (46d380b) |
| pie_top sign-off | SIGNOFF PASS | OPEN, 29 checks pass (slack, IR, electrical, clocks, crossings, equivalence, DRC, LVS, gate-level simulation, coverage, frozen, levels among them); mutants open (25 of 30), in `signoff/pending` | release_1_1 (46d380b) |
| full-load power | measured by sign-off | 220.1 mW at the typical corner for the chip, each partition with its own run (estimate: SRAMs at the figures of the specification) | release_1_1 (46d380b) |
| partition utilization | 56% at RTL freeze | 55.7% placed, 59.2% routed | pipe_route_5; sign-off size figures in release_1_1 (46d380b) |
| channels between partitions | at most 10 um | 8.64 um, no cells | check-channels in release_1_1 (46d380b) |
| SLVT share of cells | at most 32% | 2.43% (pie_pipe 1.6%, pie_top 5.5%) | check-cells in release_1_1 (46d380b) |
| idle standard-cell power | at most 15% of full load | 9.59% (12.1 of 125.9 mW of standard cells, typical corner) | check-power with extracted wires in release_1_1 (46d380b) |
| two-pipe standard-cell power | at most 35% of full load | 31.79% (40.0 of 125.9 mW) | check-power in release_1_1 (46d380b) |
| flops behind a clock gate | at least 90% | 91.92% over the chip (pie_pipe 99.9%, pie_top alone 50.8%) | check-cells in release_1_1 (46d380b) |
| unit clock gates of an idle pipe | each unit gate open only while its unit works (the plan, Clock gating) | 0 edges of all 64 unit gates in 1,000 idle cycles with the root gates held open (release 1.0: 500 edges a pipe in 500 cycles, at the ingress gate); with the root gates held open, 0.085 mW of standard cells a pipe against 1.196 in release 1.0 | check-gates in release_1_1 (46d380b); check-gates-bad on the release 1.0 netlists and RTL, and gate-power (78157ad), run on the release build after the release run |
| SRAM enable cycles | equal to access cycles in all three workloads | equal for all 18 SRAMs in all three workloads, 0 mismatches | check-sram in release_1_1 (46d380b) |
| static IR drop | at most 3% per rail at 1.25 x full-load power, shared 0.5% and 1.9% | pie_pipe 0.17%; pie_top VDD 1.59%, VSS 1.45% at full load (1.99% and 1.82% at 1.25 x); both levels summed at 1.25 x: 2.21% on the worse rail | sign-off runs and check-ir in release_1_1 (46d380b) |
| descriptor latency | at most 8 cycles without contention | 7 cycles; 11 with four lookups and a key write | bench descriptor run in release_1_1 (46d380b) |
| guard accumulation | one cycle per beat | one-cycle CRC and checksum loops, timed at 1.0 GHz in sign-off | pie_pipe-eco sign-off run in release_1_1 (46d380b) |
| payload throughput | at least 490 Gb/s per direction | 494.66 Gb/s (receive 502.27) | bench full_load run in release_1_1 (46d380b) |
| cells | about 217,000 with 18 SRAMs | 8 x 25,361 routed pie_pipe + 57,132 routed pie_top = 260,020 (the plan gives them by origin) | release_1_1 (46d380b) |
| coverage | sign-off coverage check | pie_pipe 99.8% of lines, 99.7% of branches; pie_top 99.8% of both | release_1_1 (46d380b) |
| mutants | 26 of 30 and 14 of 20 | pie_pipe 29/30 and 20/20 on the patched RTL; pie_top 25/30 (83.3%, listed in pending) and 19/20; own proofs show that survivors #0, #3 and #19 change no output of the top, #9 only on a condition, #8 undecided | release_1_1 (46d380b); proofs in top_mutants_3 |
| scan | every chain shifts a flush pattern in and out at 100 MHz | 0 wrong bits in every chain: pie_pipe 4 chains, 5,914 flops; pie_top 5 chains, 56,609 flops with the partitions | check-scan-pipe, check-scan-top in release_1_1 (46d380b) |
| BIST | march C- on all 18 SRAMs over APB, on the final netlists | pass at both levels, every word of all 18 SRAMs zero after each BIST | check-bist-pipe, check-bist-top in release_1_1 (46d380b); a stuck data bit and a stuck address bit each fail it in `make checks-bad`, run on the release build after the release run |
| four-state reset check | no control output unknown after each reset | every control output known after each reset alone, at power-up and in mid-traffic, and an access in the first cycle after each reset completes, on the patched RTL and on the final netlists | check-xcheck, check-xcheck-netlist in release_1_1 (46d380b) |

The top alone has 50.8% of its flip-flops behind a clock gate, since the output slices' data
registers and the error counters have none. Figures on paths, power or IR drop that touch
the SRAMs rest on the fakeram views, which have typical timing only, and are estimates.
The IR drop is measured at full-load power with the bumps fed as 16 um pads. Maps of the
drop of each rail at each level, at 1.25 times full-load power, are in `doc/images`
(`ir_pie_top_VSS.png` and the like).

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

Open:

- `pie_top` is not signed off: the mutation score at the top is 25 of 30 against 26, in the
  base and the ECO alike, and three attempts have missed it (run record top_mutants_3). No
  stimulus of the bench reaches a survivor: every output of the top matched the original in
  every cycle of the twelve runs for all five. The project's own proofs (`make
  check-mutant-proofs`, about an hour at 5 proofs side by side, not in `make checks`) show
  that #0, #3 and #19 change no output of the top, and six mutants that the bench catches
  fail the same proofs (`make check-mutant-proofs-bad`). #9 is proved only on a condition
  on the context store's contents that no proof here shows, and #8 stays undecided with its
  partition whole at the top after up to two hours. So the row in `signoff/pending` stays with that
  evidence. The command's own proof, which would set such mutants aside, stopped at a CPU
  limit of 20 s with an empty log at every patience tried (4, 12 and 30), but with two
  survivors unproved the row does not claim a fault of the command.
- The BIST term of the new ingress enable clears a pipe's chain flag before BIST; its loss
  shows at no port, so no test catches it (run record ingress_gate_eco).
- The three workloads of the specification gain no power from the ECO, since their idle
  pipes' root gates are closed. The gain is in an enabled idle pipe whose root gate is held
  open: 1.11 mW a pipe, 8.89 mW for the chip (`make gate-power`, run record release_1_1).
- Figures that rest on the typical-only SRAM views are estimates.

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
| `eco/` | the ECO's patches of the RTL and of the testbench, applied by the build to a copy of the checkout |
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
coverage and mutant checks at both levels, applies the ECO's patches to a copy of the
checkout and runs the lock, design and bench checks of the ECO's configurations
(`pie_pipe-eco`, `pie_top-eco`), takes the partition through global placement with checks
for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected
supplies, proves that netlist equal to the RTL, runs the early sign-off on both levels and
holds the placed partition to the floorplan and scan targets. A trial on a clean checkout
(commit 46d380b) passed 13 of 13 steps in 25 minutes at three threads a level
(`CI_THREADS=3`), beside the release 1.1 run at 8 threads, and a trial on a clean checkout
of c2225c0 (the same code) passed 13 of 13 in 21 minutes at the default of 7 threads a
level on an otherwise idle machine. After the third attempt at the top's mutation score, a
trial on a clean checkout of 38e380d passed 13 of 13 in 19 minutes at five threads a level,
beside the mutant proofs. The two levels' function checks, side by side, take 11
of those minutes, and the ECO's, side by side, 2.

`make signoff` builds both levels of release 1.0 from the checkout to GDS, applies the ECO
to the routed partition (`make eco`), writes the hand-off views of the ECO'd levels
(`make handoff`: GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each level),
runs the sign-off command on the ECO's configurations, recording its figures in
`runs/signoff.csv`, and runs the project's own checks (`make checks`) on the ECO's final
views: scan flush, four-state reset check, BIST, unit gates and flat timing on the final
netlists, SLVT share and gated flops, channels, SRAM enables, workload power by level with
the SRAMs apart, the IR budget and the IR maps. The checks that read only layouts run
beside the top's sign-off run. It fails at the end if any of these failed.
`make checks-bad` shows each of those checks failing on a bad input, the unit gate check on
the release 1.0 netlists. `make signoff-base` judges the release 1.0 layouts with the base
configurations, and `make checks CHECK_RELEASE=base` runs the checks on them. Other targets:
`make synth-pipe`, `make synth-top`, `make place-pipe`, `make route-pipe`, `make gds-pipe`,
`make views`, `make place-top`, `make gds-top`, `make top-views`, `make eco-src`,
`make eco-synth`, `make eco-patch`, `make eco-pipe`, `make eco-views`, `make eco-top`,
`make sim`, `make eq-pipe`, `make check-mutant-proofs`, `make gate-power` (the power of idle
pipes with open root gates in release 1.0 and in the ECO), `make pictures`. `build/` may be a
link to a folder elsewhere. Layouts are built at 8 threads (`NUM_CORES=8`, the default), as
those in the table were, and a run repeats exactly at the same count.

## Hand-off views

`make handoff` writes the views of release 1.1, the ECO'd partition and the top that holds
it, into `build/handoff/pie_top/` and `build/handoff/pie_pipe/` (`HANDOFF_RELEASE=base`
gives those of release 1.0). The routed databases of the ECO stay in
`build/eco/LEVEL/place/6_final.odb`, and those of release 1.0 in
`build/LEVEL/place/6_final.odb`, with `6_final.def` beside each.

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

