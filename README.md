# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 for 800 MHz at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

The picture is the placed top of commit `5cf8efc` (third build of the run record Rebuild and bank port rebudget): eight banks in mirrored pairs, the spine between them and the foot band at the south edge. `make pictures` makes it.

## Status

`make signoff` on a clean clone of commit `91238f6` rebuilt both levels to GDS and gave **SIGNOFF PASS** at both levels (`sf_bank` 27 checks passed, `snoop_filter` 29), and the project's own checks passed (both equivalence proofs, four-state reset, scan flush, utilization, latency, flat timing, bank budgets, clock skew and combined drop), in 86 minutes. The layouts it built are identical to those of the third build of `5cf8efc`, from which the figures below come. The commits after `91238f6` add testbench checks and one sentence of the interface only; CI's function checks pass on them. The RTL is frozen (Mayville-SF plan, RTL freeze), and `signoff/pending` is empty. Every timing and drop figure rests on the typical-only SRAM views, so the sign-off is an estimate in that respect.

Weak points that stand: flat hold at FF is only +3.3 ps (an input port into an ingress register, read against a port reference that takes in the banks' earlier-clocked registers) and flat setup at SS +17.1 ps (the `rst_n` to `req1_ready` port path, which carries two hold buffers). The top's flow does not hold its side of a bank crossing to the bank's budget, so a later build can move it; `make bank-budgets` checks it after every build (closest: `binv_valid`, 843.3 of 875 ps).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | worst setup slack: bank +58.4 ps, top +84.7 ps (sign-off), flat +17.1 ps | `5cf8efc`, third build; flat by `make flat-timing` | met (estimate) |
| Hold, also at FF | no violation | worst hold at FF: bank +12.2 ps, top +10.9 ps (sign-off), flat +3.3 ps | same | met (estimate) |
| Ring and scan-shift clocks | 10 ns | flat shift worst setup +184.1 ps at SS | same | met (estimate) |
| Setup and hold uncertainty | 40 ps, 10 ps | in the constraints; sign-off's `sdc` check passes at both levels | whole runs | met |
| Port budgets of the top | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring | sign-off's `sdc`, `constrained` and `slack` pass at the top; worst port path `rst_n` to `req1_ready`, +84.7 ps at SS | top whole run | met |
| Bank port budgets, both placements | hold in R0 and MY, rebudgeted from flat timing | derived in Mayville-SF plan (Timing budgets, Bank boundary); every flat figure inside its budget (`make bank-budgets`) | third build | met |
| Modes, scan and clock gating | func and shift, full scan | four chains of 932 flops per bank; top chains of 7,456 through the banks, 6,289 on `clk`, 785 on `ring_clk`; each flushed in simulation of the final netlists | `make check-scan`, third build | met |
| SLVT share per level | at most 25% | bank 0.6%, top 5.2% of routed cells | third build | met |
| Static IR drop per rail | 2% (bank 0.6%, top 1.4%) | bank 0.350% VDD, 0.403% VSS; combined 1.118% VDD, 0.673% VSS at the worst bank | bank whole run, `make ir-combined` | met (estimate) |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | bench `test=latency`, `make check-latency` | met |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.079 (high-tag pool of 63) | bench `test=workload` | met |
| DRC and LVS | clean, no class beyond a stock block's | bank clean; top clean (DRC on 194 of 966 windows, no marker beyond the stock classes; LVS traced to the bank pins) | whole runs | met |
| Bench, gate simulation, coverage, mutants | pass | bench and gate simulation pass at both levels; coverage 98.2% of lines and 96.9% of branches (bank), 99.1% and 98.5% (top); mutants 29 of 30 at each level, the survivor of each equivalent in simulation (run record First function checks) | whole runs of `91238f6`, CI of `0220bdf` | met |
| Equivalence of the scanned netlists | proved | bank and top placed netlists EQUIVALENT with `scan_en` at 0 | `make sf_bank-equiv`, `make snoop_filter-equiv` | met |
| Cells per bank | about 24,000 | 15,438 synthesized, 18,625 routed | third build | recorded |
| Spine cells | about 15,000 | 19,807 synthesized, 37,698 routed with taps, bus repeaters and hold buffers | third build | recorded |
| Die area | goals at freeze | bank 87.534 x 99.630 um (8,721.0 um²), top 206.334 x 456.030 um (94,094.5 um²) | third build | recorded |

All timing and drop figures rest on the typical-only SRAM views and are estimates. The runs are listed in `runs/runs.rst`, each with its record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and the reference model of the specification |
| `protocol/` | Murphi models of the messages and of the bank pipeline |
| `tests/` | directed cases and the project's own reset and scan simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts of both levels (floorplan, scan, power grid, placement, clock tree, routing, GDS, views) and the flat checks across them, driven by make |
| `tools/` | the tool layer: make variables, synthesis script, equivalence job, versions |
| `scripts/` | own checks: SLVT share, floorplan targets, scan chains, utilization, latency, bank port budgets |
| `signoff/`, `designs/` | sign-off configuration of each level |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator, Yosys, the ORFS ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the bank through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make sf_bank-place`, `make snoop_filter-place` | each level through placement |
| `make sf_bank-final`, `make snoop_filter-final` | each level to GDS, with its database, DEF, netlist, parasitics and constraints |
| `make signoff` | both levels from a clean checkout to GDS and views, both equivalence proofs, the whole sign-off run of each level, and the own checks below |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) in `build/handoff/` |
| `make checks` | own checks: four-state reset, scan flush of the final netlists, utilization, latency |
| `make flat-timing`, `make bank-budgets` | flat timing of the top with all eight banks at SS and FF in both modes, and the bank port delays it measures against the bank's budgets |
| `make clock-skew`, `make ir-combined` | clock latency and skew at both levels and flat, and the combined static drop |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every result. Make it a link to a folder outside the checkout if you like; CI starts with it empty.
