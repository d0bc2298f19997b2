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

The picture is the top after placement (run top_place_7): the receive partitions in the
west column, the transmit partitions mirrored in the east column, the two key-table SRAMs
back to back in the spine, and the stream pins at the mouths of the channels.

**Status: not signed off.** `pie_pipe` gives SIGNOFF PASS. `pie_top` has been routed to
GDS with the routed partition views, 22 ps short of the period at the slow corner in the
flow's own report, from RTL older than the last two fixes (the output `tlast` reset and
misaligned APB writes); it must be laid out again and has not been run through the sign-off
command whole. Every open item stands in `signoff/pending`.

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | pie_pipe setup +0.058 ns and hold +0.012 ns, signed off; pie_top routed, sign-off timing checks: setup -0.022 ns at slow on input port paths, hold +0.005 ns at fast, electrical and clocks pass | signoff_pipe_1 (9272c7c); top_route_8 (4102344) |
| pie_pipe sign-off | SIGNOFF PASS | PASS, 27 checks | signoff_pipe_1 (9272c7c) |
| pie_top sign-off | SIGNOFF PASS | not run whole; slack, electrical and clocks run: slack fails | top_route_8 (4102344) |
| partition utilization | 56% at RTL freeze | 55.7% placed, 59.2% routed | pipe_place_2, pipe_route_4 (a0aabe4) |
| channels between partitions | at most 10 um | 8.64 um, no cells | check-channels on top_place_7 (0943fb5) |
| SLVT share of cells | at most 32% | 2.5% (pie_pipe 1.6% routed, pie_top 6.5% placed) | check-cells (0943fb5) |
| idle standard-cell power | at most 15% of full load | 5.8% (estimate: placed top without clock tree, no extracted wires) | check-power (0943fb5) |
| two-pipe standard-cell power | at most 35% of full load | 29.1% (same estimate) | check-power (0943fb5) |
| flops behind a clock gate | at least 90% | 91.5% over the chip (pie_pipe 99.9%, pie_top alone 48.0%) | check-cells (0943fb5) |
| SRAM enable cycles | equal to access cycles in all three workloads | equal for all 18 SRAMs in all twelve bench runs | bench, every run (92540e4) |
| static IR drop | at most 3% per rail at 1.25 x full-load power | pie_pipe 0.17% at full load (0.22% at 1.25 x); pie_top not measured | signoff_pipe_1 (9272c7c) |
| descriptor latency | at most 8 cycles without contention | 7 cycles; 11 with four lookups and a key write | bench descriptor run (92540e4) |
| guard accumulation | one cycle per beat | one-cycle CRC and checksum loops, timed at 1.0 GHz in sign-off | signoff_pipe_1 (9272c7c) |
| payload throughput | at least 490 Gb/s per direction | 494.66 Gb/s (receive 502) | bench full_load run (92540e4) |
| cells | about 217,000 with 18 SRAMs | 8 x 25,360 routed pie_pipe + 60,037 routed pie_top = 262,917 | signoff_pipe_1, top_route_7 |
| mutants | 26 of 30 and 14 of 20 | pie_pipe 29/30 and 20/20, pie_top 26/30 and 20/20 | sign-off mutants (92540e4) |

The cell count is 21% over the plan's estimate: the partition holds 6,271 flip-flops
against the plan's 4,650, and the top's routed count includes about 10,000 hold cells and
the buffers of its long stream wires. The top alone has 48% of its flip-flops behind a
clock gate; the input slices' data registers and the error counters have none.

Figures on paths, power or IR drop that touch the SRAMs rest on the fakeram views, which
have typical timing only, and are estimates.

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

The test command is `make ci`. It runs the sign-off command's lock, design, bench and
mutant checks at both levels, takes the partition through global placement with checks
for unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, proves that netlist equal to the RTL, runs the early sign-off on
both levels and holds the placed partition to the floorplan and scan targets.

Other targets: `make synth-pipe`, `make synth-top`, `make place-pipe`, `make route-pipe`,
`make gds-pipe`, `make views`, `make place-top`, `make sim`, `make eq-pipe`,
`make pictures`. `build/` may be a link to a folder elsewhere.
