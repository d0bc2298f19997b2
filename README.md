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

The picture is the top after placement (release 1.0): the receive partitions in the
west column, the transmit partitions mirrored in the east column, the two key-table SRAMs
back to back in the spine, and the stream pins at the mouths of the channels.

**Release 1.0: commit 39647e7, not signed off.** The release was built and judged from a
clean checkout by `make signoff` and `make handoff` (run record release_1_0). `pie_pipe`
gives SIGNOFF PASS with 28 checks. `pie_top` gives SIGNOFF OPEN: 28 checks pass, slack,
IR drop, electrical, clocks, DRC and LVS among them, and the one open check is the mutation
score of the testbench at the top, 25 of 30 against 26. The five survivors change no output
that a test can see, as `signoff/pending` gives in full. Every project check passes. The
commits after 39647e7 add the release's records and documents, and a flat-timing check
that reads the layouts extracted as at sign-off.

## RTL freeze

The RTL is frozen at commit 541c92b. The partition outline is 69.12 x 138.24 um (1,280
sites by 512 rows) and the die 209.088 x 603.072 um, fixed by the placed utilization of
`pie_pipe`, 55.7% against the target of 56% (check-floorplan on pipe_route_5). The outline
is a goal of the locked limits at both levels. Coverage runs in CI from this commit on, and
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the release run release_1_0 (commit 39647e7, a clean checkout,
`make signoff`): the layouts `pie_pipe` (equal to pipe_route_5) and `pie_top`
(top_route_24), their sign-off runs and the project's checks on their final netlists.
The flat timing was run again on the release build after the release, with both layouts
extracted as at sign-off (flat_timing_3).

| target | specification | result | run, commit |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | pie_pipe setup +0.058 ns, hold +0.012 ns; pie_top setup +0.010 ns, hold +0.0017 ns at the fast corner | sign-off runs of release_1_0 (39647e7) |
| flat timing across both levels | every mode and corner | func slow setup +0.010 ns, fast hold +0.002 ns; across the partition boundary +0.066 ns setup and +0.014 ns hold; shift mode setup +0.212 ns, hold +0.002 ns, with both layouts extracted as at sign-off (the release run read the flow's own extraction: +0.017 and +0.010 ns) | flat_timing_3 on the release build (337b9cc); flat-timing in release_1_0 (39647e7) |
| pie_pipe sign-off | SIGNOFF PASS | PASS, 28 checks | release_1_0 (39647e7) |
| pie_top sign-off | SIGNOFF PASS | OPEN, 28 checks pass (slack, IR, electrical, clocks, crossings, equivalence, DRC, LVS, gate-level simulation, coverage among them); mutants open (25 of 30), in `signoff/pending` | release_1_0 (39647e7) |
| full-load power | measured by sign-off | 220.1 mW at the typical corner for the chip, each partition with its own run (estimate: SRAMs at the figures of the specification) | release_1_0 (39647e7) |
| partition utilization | 56% at RTL freeze | 55.7% placed, 59.2% routed | pipe_route_5, check-channels in release_1_0 (39647e7) |
| channels between partitions | at most 10 um | 8.64 um, no cells | check-channels in release_1_0 (39647e7) |
| SLVT share of cells | at most 32% | 2.43% (pie_pipe 1.6%, pie_top 5.5%) | check-cells in release_1_0 (39647e7) |
| idle standard-cell power | at most 15% of full load | 9.60% (12.1 of 125.9 mW of standard cells, typical corner) | check-power with extracted wires in release_1_0 (39647e7) |
| two-pipe standard-cell power | at most 35% of full load | 31.79% (40.0 of 125.9 mW) | check-power in release_1_0 (39647e7) |
| flops behind a clock gate | at least 90% | 91.92% over the chip (pie_pipe 99.9%, pie_top alone 50.8%) | check-cells in release_1_0 (39647e7) |
| SRAM enable cycles | equal to access cycles in all three workloads | equal for all 18 SRAMs in all three workloads, 0 mismatches | check-sram in release_1_0 (39647e7) |
| static IR drop | at most 3% per rail at 1.25 x full-load power, shared 0.5% and 1.9% | pie_pipe 0.17%; pie_top VDD 1.59%, VSS 1.45% at full load (1.99% and 1.82% at 1.25 x); both levels summed at 1.25 x: 2.21% on the worse rail | sign-off runs and check-ir in release_1_0 (39647e7) |
| descriptor latency | at most 8 cycles without contention | 7 cycles; 11 with four lookups and a key write | bench descriptor run in release_1_0 (39647e7) |
| guard accumulation | one cycle per beat | one-cycle CRC and checksum loops, timed at 1.0 GHz in sign-off | pie_pipe sign-off run in release_1_0 (39647e7) |
| payload throughput | at least 490 Gb/s per direction | 494.66 Gb/s (receive 502.27) | bench full_load run in release_1_0 (39647e7) |
| cells | about 217,000 with 18 SRAMs | 8 x 25,360 routed pie_pipe + 57,132 routed pie_top = 260,012 (the plan gives them by origin) | release_1_0 (39647e7) |
| coverage | sign-off coverage check | pie_pipe 99.8% of lines, 99.7% of branches; pie_top 99.8% of both | release_1_0 (39647e7) |
| mutants | 26 of 30 and 14 of 20 | pie_pipe 29/30 and 20/20; pie_top 25/30 (83.3%, listed in pending: the five survivors change no output that a test can see) and 19/20 | release_1_0 (39647e7) |
| scan | every chain shifts a flush pattern in and out at 100 MHz | 0 wrong bits in every chain: pie_pipe 4 chains, 5,914 flops; pie_top 5 chains, 56,609 flops with the partitions | check-scan-pipe, check-scan-top in release_1_0 (39647e7) |
| BIST | march C- on all 18 SRAMs over APB, on the final netlists | pass at both levels, every word of all 18 SRAMs zero after each BIST | check-bist-pipe, check-bist-top in release_1_0 (39647e7); a stuck data bit and a stuck address bit each fail it in `make checks-bad`, run on the release build after the release run |
| four-state reset check | no control output unknown after each reset | every control output known after each reset alone, at power-up and in mid-traffic, and an access in the first cycle after each reset completes, on the RTL and on the final netlists | check-xcheck, check-xcheck-netlist in release_1_0 (39647e7) |

The top alone has 50.8% of its flip-flops behind a clock gate, since the output slices' data
registers and the error counters have none. Figures on paths, power or IR drop that touch
the SRAMs rest on the fakeram views, which have typical timing only, and are estimates.
The IR drop is measured at full-load power with the bumps fed as 16 um pads. Maps of the
drop of each rail at each level, at 1.25 times full-load power, are in `doc/images`
(`ir_pie_top_VSS.png` and the like).

## Release 1.0

Release 1.0 is commit 39647e7. Its run (run record release_1_0) took 3 hours 7 minutes
on this machine: 12 minutes for synthesis, both layouts and their views, 23 for the
partition's sign-off run, 77 for the top's and 75 for the project's checks.

Closed in this release:

- `pie_pipe` signed off (SIGNOFF PASS), and every target of the specification met on the
  final netlists of both levels, as the table gives.
- At the top, setup and hold in both modes at every corner, IR drop, slews and loads,
  clocks, crossings, equivalence, DRC, LVS, gate-level simulation and coverage pass at
  sign-off. The hold miss of the previous layout is closed by a check after routing that
  extracts and times the layout as sign-off does (run record top_route_24).
- The hand-off views of both levels, the integration notes, and the power, IR, scan,
  BIST, four-state and flat-timing reports.

Open:

- `pie_top` is not signed off. The testbench's mutation score at the top is 25 of 30
  against 26. The bench was extended for the survivors (core and APB resets in the middle
  of a BIST, a second BIST that must leave every word zero) without catching one more, and
  `signoff/pending` gives each survivor's reason.
- The ingress unit's clock gate of an enabled pipe stays open while the pipe is idle
  (`signoff/pending`, row ingress_gate). The RTL is frozen and was not changed. The idle
  workload keeps the root gates closed, so its power figure is not affected.
- Figures that rest on the typical-only SRAM views are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, integration notes, constraint derivation, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the reference model and the self-checking top-level testbench, SRAM and cell models for simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings by level and the floorplan, power grid, pin, scan, clock tree and view scripts |
| `tools/` | everything that names a particular tool: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks (floorplan, scan flush, cells, power, IR budget) and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges
every level, and the synthesis, place-and-route, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator and KLayout.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, takes the partition through global placement
with checks for unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, proves that netlist equal to the RTL, runs the early sign-off on both
levels and holds the placed partition to the floorplan and scan targets. A trial on a clean
checkout (commit deebe4d) passed 10 of 10 steps in 17 minutes at the default of 7 threads
a level (`CI_THREADS`) on an otherwise idle machine. The two levels' function checks, side
by side, take 7 of those minutes.

`make signoff` builds both levels from the checkout to GDS, writes the hand-off views
(`make handoff`: GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each level),
runs the sign-off command on each level, recording its figures in `runs/signoff.csv`, and
then the project's own checks (`make checks`): scan flush, four-state reset check, BIST
and flat timing on the final netlists, SLVT share and gated flops, channels, SRAM enables,
workload power by level with the SRAMs apart, the IR budget and the IR maps. It fails at
the end if any of these failed. `make
checks-bad` shows each of those checks failing on a bad input. Other targets:
`make synth-pipe`, `make synth-top`, `make place-pipe`, `make route-pipe`, `make gds-pipe`,
`make views`, `make place-top`, `make gds-top`, `make top-views`, `make sim`,
`make eq-pipe`, `make pictures`. `build/` may be a link to a folder elsewhere. Layouts are
built at 8 threads (`NUM_CORES=8`, the default), as those in the table were, and a run
repeats exactly at the same count.

## Hand-off views

`make handoff` writes the views of each level into `build/handoff/pie_top/` and
`build/handoff/pie_pipe/`. The routed databases stay in `build/LEVEL/place/6_final.odb`,
with `6_final.def` beside each.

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

