# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 for 800 MHz at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

The picture is the placed top of commit `e8d3480` (run top R3): eight banks in mirrored pairs, the spine between them and the foot band at the south edge.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size and have been through a whole sign-off run. Every timing check passes at both levels and flat. The bank's mutant score is below the bar, and the top's `levels` check waits on the bank. The top's grid was changed after its whole run to clear two DRC rules, and the whole run has not been repeated on it. What is open stands in `signoff/pending`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | worst setup slack: bank +64.2 ps, top +98.6 ps (sign-off), flat +37.0 ps | bank `b82c7c7` R4d, top `c30513a` R11, flat run | met (estimate) |
| Hold, also at FF | no violation | worst hold at FF: bank +10.7 ps, top +11.0 ps (sign-off), flat +4.3 ps | same | met (estimate) |
| Ring and scan-shift clocks | 10 ns | flat shift worst setup +147.3 ps at SS | flat run | met (estimate) |
| Setup and hold uncertainty | 40 ps, 10 ps | in the constraints; sign-off's `sdc` check passes at both levels | whole runs | met |
| Port budgets | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring | sign-off's `sdc`, `constrained` and `slack` pass at the top | top `c30513a` R11 | met |
| Modes, scan and clock gating | func and shift, full scan | four chains of 932 flops per bank; top chains of 7,456 through the banks, 6,289 on `clk`, 785 on `ring_clk`; each flushed in simulation | `make check-scan` | met |
| SLVT share per level | at most 25% | bank 0.7%, top 6.8% of routed cells | bank R4d, top R11 | met |
| Static IR drop per rail | 2% (bank 0.6%, top 1.4%) | bank 0.35% VDD, 0.40% VSS; combined 1.475% VDD, 0.80% VSS | bank R4d, flat run | met (estimate) |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | bench `test=latency`, `1067c5f` | met |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.079 (high-tag pool of 63) | bench `test=workload`, `1067c5f` | met |
| DRC and LVS | clean, no class beyond a stock block's | bank clean; top LVS clean; top DRC had 868 M6.W.2 and 111 V7.M7.EN.1 markers, none on a rebuilt copy after the grid fix | whole runs, grid fix `34ff7b4` | open until the top's whole run is repeated |
| Bench, gate simulation, coverage, mutants | pass | bench and gate simulation pass at both levels; coverage passes; mutants pass at the top, 80% at the bank (bar 85%) | `1067c5f` | open: bank mutants |
| Cells per bank | about 24,000 | 15,287 synthesized, 18,511 routed | bank R4d | recorded |
| Spine cells | about 15,000 | 19,714 synthesized | top R11 | recorded |

All timing and drop figures rest on the typical-only SRAM views and are estimates. The runs are listed in `runs/runs.rst`, each with its record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and the reference model of the specification |
| `protocol/` | Murphi models of the messages and of the bank pipeline |
| `tests/` | directed cases and the project's own reset and scan simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid and placement scripts for both levels, driven by make |
| `tools/` | the tool layer: make variables, synthesis script, equivalence job, versions |
| `scripts/` | own checks: SLVT share, floorplan targets, scan chains, utilization, latency |
| `signoff/`, `designs/` | sign-off configuration of each level |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator, Yosys, the ORFS ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks on both levels, the bank through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make sf_bank-place`, `make snoop_filter-place` | each level through placement |
| `make checks` | own checks: four-state reset, scan flush, utilization, latency |

`build/` holds every result. Make it a link to a folder outside the checkout if you like; CI starts with it empty.
