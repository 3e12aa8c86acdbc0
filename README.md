# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 for 800 MHz at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

The picture is the placed top of commit `e8d3480` (run top R3).

## Status

The design is **not signed off**. Both levels are placed at full size and meet timing with ideal clocks at the slow corner. Clock trees, routing, GDS and a whole sign-off run are not done yet, and the bank's mutant score is below the bar.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | bank placed worst slack +115 ps, top +101 ps, ideal clocks | `e8d3480`, bank R3, top R3 | open: no clock tree or routing yet |
| Hold at FF | no violation | not measured | | open |
| Ring and scan-shift clocks | 10 ns | shift mode placed slack +4.7 ns bank, +281 ps top | `e8d3480`, bank R3, top R3 | open: not routed |
| Port budgets | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring | in the constraints; early sign-off passes `sdc`, `constrained`, `exceptions` on both levels | `e8d3480`, `make ci` | open until routed timing |
| SLVT share per level | at most 25% | bank 1.5% synthesized, 0.2% placed; top 1.2% and 1.1% | `e8d3480`, bank R3, top R3 | met at placement |
| Static IR drop per rail | 2% (bank 0.6%, top 1.4%) | not measured on the flow's own views | | open |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | `e8d3480`, bench `test=latency` | met |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.075 (high-tag pool of 63) | `e8d3480`, bench `test=workload` | met |
| Cells per bank | about 24,000 | 15,287 synthesized, 16,998 placed | `e8d3480`, bank R3 | recorded |
| Spine cells | about 15,000 | 19,741 synthesized | `e8d3480`, top R3 | recorded |
| Bench, coverage, mutants | pass | bench passes at both levels; coverage passes at the top; mutants pass at the top and catch 73% at the bank (bar 85%) | `e8d3480`, `make ci` | open: bank mutants |

The measured figures rest on the typical-only SRAM timing views, so all timing figures are estimates. The runs are listed in `runs/runs.rst`, each with its record. What is still open stands in `signoff/pending` and `tb/pending`.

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
