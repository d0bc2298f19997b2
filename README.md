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

The picture is the top after placement (run top_route_14): the receive partitions in the
west column, the transmit partitions mirrored in the east column, the two key-table SRAMs
back to back in the spine, and the stream pins at the mouths of the channels.

**Status: not signed off.** `pie_pipe` gives SIGNOFF PASS. `pie_top` is routed to GDS at
full size with the routed partition views, and its whole sign-off run passes timing,
equivalence with the RTL, crossings, gate-level simulation, coverage, LVS and DRC, but fails static IR drop on VSS (2.23%
against the top's share of 1.9%), the slew limit on two output-port nets and the mutation
score (25 of 30), as listed below and in `signoff/pending`. An ECO for the two slews has not
been run.

## RTL freeze

The RTL is frozen at commit 541c92b. The partition outline is 69.12 x 138.24 um (1,280
sites by 512 rows) and the die 209.088 x 603.072 um, fixed by the placed utilization of
`pie_pipe`, 55.7% against the target of 56% (check-floorplan on pipe_route_5). Coverage
runs in CI from this commit on, and later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | pie_pipe setup +0.058 ns, hold +0.012 ns; pie_top setup +0.006 ns and hold +0.005 ns, every mode and corner (42 of 42) | signoff_pipe_1 (2172bd0); signoff_top_3 (95b85e1) |
| flat timing across both levels | every mode and corner | func slow setup +0.014 ns, fast hold +0.007 ns; across the partition boundary +0.030 and +0.018 ns | flat_timing_2 on top_route_14 (95b85e1) |
| pie_pipe sign-off | SIGNOFF PASS | PASS, 28 checks | signoff_pipe_1 (2172bd0) |
| pie_top sign-off | SIGNOFF PASS | FAIL: 26 checks pass; ir (VSS), electrical (two slews) and mutants fail, all listed in `signoff/pending` | signoff_top_3 (95b85e1) |
| full-load power | measured by sign-off | 222.0 mW at the typical corner, each partition with its own run (estimate: SRAMs at the figures of the specification) | signoff_top_3 (95b85e1) |
| partition utilization | 56% at RTL freeze | 55.7% placed, 59.2% routed | pipe_route_5 (2172bd0) |
| channels between partitions | at most 10 um | 8.64 um, no cells | check-channels on top_route_14 (95b85e1) |
| SLVT share of cells | at most 32% | 2.44% (pie_pipe 1.6%, pie_top 5.3%) | check-cells on the final netlists (95b85e1) |
| idle standard-cell power | at most 15% of full load | 9.07% (11.6 of 128.0 mW of standard cells, typical corner) | check-power on the final netlists with extracted wires (be8111c) |
| two-pipe standard-cell power | at most 35% of full load | 31.67% (40.5 of 128.0 mW) | check-power (be8111c) |
| flops behind a clock gate | at least 90% | 91.9% over the chip (pie_pipe 99.9%, pie_top alone 50.8%) | check-cells (95b85e1) |
| SRAM enable cycles | equal to access cycles in all three workloads | equal for all 18 SRAMs in all three workloads, 0 mismatches | check-sram (95b85e1) |
| static IR drop | at most 3% per rail at 1.25 x full-load power, shared 0.5% and 1.9% | pie_pipe 0.17% VDD and 0.16% VSS; pie_top VDD 1.64%, VSS 2.23% (over its 1.9% share); both levels summed at 1.25 x: VDD 2.26%, VSS 2.98% | signoff_pipe_1; signoff_top_3; check-ir (fails on the share) |
| descriptor latency | at most 8 cycles without contention | 7 cycles; 11 with four lookups and a key write | bench descriptor run (95b85e1) |
| guard accumulation | one cycle per beat | one-cycle CRC and checksum loops, timed at 1.0 GHz in sign-off | signoff_pipe_1 (2172bd0) |
| payload throughput | at least 490 Gb/s per direction | 494.66 Gb/s (receive 502.27) | bench full_load run (95b85e1) |
| cells | about 217,000 with 18 SRAMs | 8 x 25,360 routed pie_pipe + 61,608 routed pie_top = 264,488 | pipe_route_5, top_route_14 |
| coverage | sign-off coverage check | pass at both levels | signoff_pipe_1, signoff_top_3 |
| mutants | 26 of 30 and 14 of 20 | pie_pipe 29/30 and 20/20; pie_top 25/30 (83.3%, listed in pending: one survivor cannot be seen at any port, two change power only) and 19/20 | CI function checks (95b85e1) |
| scan | every chain shifts a flush pattern in and out at 100 MHz | 0 wrong bits in every chain: pie_pipe 4 chains, 5,914 flops; pie_top 5 chains, 56,609 flops with the partitions | check-scan-pipe, check-scan-top (95b85e1) |
| BIST | march C- on all 18 SRAMs over APB, on the final netlists | pass at both levels: pie_pipe 5,123 cycles to done, pie_top 61,032 cycles with every word of all 18 SRAMs zero after each BIST; a stuck SRAM data bit fails both | check-bist-pipe, check-bist-top (95b85e1) |
| four-state reset check | no control output unknown after reset | every control output known in 2,000 cycles after reset, on the RTL and on the final netlists | check-xcheck, check-xcheck-netlist (95b85e1) |

The cell count is 22% over the plan's estimate: the partition holds 5,914 flip-flops
against the plan's 4,650, and the top's routed count includes about 10,000 hold cells and
the buffers of its long stream wires. The top alone has 51% of its flip-flops behind a
clock gate, since the output slices' data registers and the error counters have none.

Figures on paths, power or IR drop that touch the SRAMs rest on the fakeram views, which
have typical timing only, and are estimates. The IR drop is measured at full-load power
with the bumps fed as 16 um pads.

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
checkout took about 25 minutes at 4 threads a level.

`make signoff` builds both levels from the checkout to GDS, writes the hand-off views
(`make handoff`: GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each level),
runs the sign-off command on each level and then the project's own checks (`make checks`):
scan flush, four-state reset check, BIST and flat timing on the final netlists, SLVT share
and gated flops, channels, SRAM enables, workload power and the IR budget. `make
checks-bad` shows each of those checks failing on a bad input. Other targets:
`make synth-pipe`, `make synth-top`, `make place-pipe`, `make route-pipe`, `make gds-pipe`,
`make views`, `make place-top`, `make gds-top`, `make top-views`, `make sim`,
`make eq-pipe`, `make pictures`. `build/` may be a link to a folder elsewhere. The layouts
in the table were built at 8 threads (`NUM_CORES=8`), and a run repeats exactly at the same
count.
