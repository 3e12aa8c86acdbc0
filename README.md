# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 for 800 MHz at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

The picture is the placed top of release 1.2: eight banks in mirrored pairs, the spine between them and the foot band at the south edge. `make pictures` makes it.

## Status: release 1.2

Release 1.2 is commit `a0db4ce`, whose flow is that of `61ba5a1` with the sign-off figures of its layouts recorded. `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it, with the build folder empty, rebuilt both levels from the RTL to GDS and their hand-off views and gave **SIGNOFF PASS** at both levels in release mode (`sf_bank` 29 checks passed, `snoop_filter` 30; these two whole runs are the release runs, `signoff run --release`, each with its own `--out`), and every own check passed: both equivalence proofs, four-state reset, scan flush of the final netlists, utilization, floorplan outlines, spare cells, latency, SLVT share, flat timing at both corners and modes, bank budgets, clock skew and combined drop. The run took 157 minutes; it was made again on the same commit after the machine was replaced (114 minutes), with the same verdicts and figures, and is recorded in the run record Release 1.2. In both, the netlists and final DEFs are byte-identical to those of the working build, so a metal-only change can start from them. CI passed on the same commit on a clean clone with an empty home folder, in 18.6 minutes alone (and in 21.8 minutes beside the release run and other jobs), and again on `b30d660`, whose files differ from it only in documents, in 18.3 minutes alone on the replacement machine. The figures below come from that run. `signoff/pending` is empty.

Changed from release 1.1: both levels carry spare cells for metal-only changes, and the identification register has a revision field that a metal-only change sets (Mayville-SF plan, Spare cells and revision; run record Spare cells and revision). A spare stage after stitching places clusters of 19 gates, 2 scan flops (4 beside a ring node, two on each clock) and their own tie cell where the control logic they serve stands: 12 clusters (264 cells) in the bank, every served register within 22.0 um of a spare gate and 21.2 um of a spare flop, and 15 (346 cells) at the top, within 35.5 and 35.3 um. Spare inputs are tied, outputs open, every spare cell is fixed and untouchable, and the spare flops join the nearest clock leaf once the trees stand. `make check-spares` holds both final layouts to the stage's lists. The revision field is bits 7 to 0 of the ID register, 0x00, so the register still reads 0x5346_0100. This was the only RTL change since the freeze (Mayville-SF plan, RTL freeze). The top's sign-off hold at FF is now +4.0 ps, above the ECO stage's aim of 2 ps, and the run record says why release 1.1 stopped at +1.9 ps. Release 1.1 is rebuilt with `git checkout c7cef90` and the same `make signoff` in an empty build folder.

Open, and written down in Mayville-SF integration notes (Weak points):

- Every timing, drop and power figure rests on the typical-only SRAM views and is an estimate.
- The thinnest margins are the top's sign-off hold at FF, +4.0 ps, the bank's +6.4 ps and flat +6.5 ps. Flat hold on the bank's `req_data` input is 52.5 ps against its 50 ps minimum.
- The bank's register skew rose to 31.9 ps at SS (24.5 ps in release 1.1), because a second leaf buffer under one hub clocks some port registers 18 ps after the mean. The eight bank clock pins now spread by 1.6 ps at SS, within the plan's 2 ps (2.5 ps in release 1.1).
- No metal-only change has been made with the spares yet. Changes repeated in each of the prefix table's 64 entries are out of their reach.
- Sign-off's DRC runs on a draw of windows, and the kit has no LVS deck.
- The flow reads setup on port-referenced paths worse than sign-off, on the safe side, because the sign-off helper picks another reference register under the router.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | worst setup slack: bank +90.1 ps, top +116.1 ps (sign-off), flat +56.5 ps | release run | met (estimate) |
| Hold, also at FF | no violation | worst hold at FF: bank +6.4 ps, top +4.0 ps (sign-off), flat +6.5 ps | release run | met (estimate) |
| Ring and scan-shift clocks | 10 ns | sign-off shift setup at SS met at both levels; flat shift worst setup +205.1 ps | release run | met (estimate) |
| Setup and hold uncertainty | 40 ps, 10 ps | in the constraints; sign-off's `sdc` check passes at both levels | release run | met |
| Port budgets of the top | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring | sign-off's `sdc`, `constrained` and `slack` pass at the top | release run | met |
| Bank port budgets, both placements | hold in R0 and MY | every flat figure inside its budget (`make bank-budgets`); closest setup `scan_in`, 5,113.2 of 5,250 ps in shift and `rst_n`, 722.6 of 875 ps in func; closest hold `req_data`, 52.5 ps against a minimum of 50 ps | release run | met |
| Modes, scan and clock gating | func and shift, full scan | four chains of 932 flops per bank; top chains of 7,456 through the banks, 6,289 on `clk`, 785 on `ring_clk`; each flushed in simulation of the final netlists | `make check-scan`, release run | met |
| SLVT share per level | at most 25% | bank 0.9%, top 5.2% of final cells (`make check-slvt`) | release run | met |
| Static IR drop per rail | 2% (bank 0.6%, top 1.4%) | bank 0.350% VDD, 0.403% VSS; top 0.308% VDD, 0.334% VSS; combined 1.110% VDD at `u_bank7`, 0.671% VSS | release run | met (estimate) |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | bench `test=latency`, `make check-latency` | met |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.079 (high-tag pool of 63) | bench `test=workload` | met |
| DRC and LVS | clean, no class beyond a stock block's | no marker beyond the stock classes at either level (DRC on 36 of 90 windows of the bank and 194 of 966 of the top); LVS traced to the cells' pins, and at the top to the bank pins | release run | met |
| Bench, gate simulation, coverage, mutants | pass | bench and gate simulation pass at both levels; coverage 98.2% of lines and 96.9% of branches (bank), 99.1% and 98.5% (top); mutants 29 of 30 at each level | release run | met |
| Equivalence of the scanned netlists | proved | bank and top placed netlists EQUIVALENT with `scan_en` at 0 | `make sf_bank-equiv`, `make snoop_filter-equiv` in the release run | met |
| Die area | at most 8,722.0 um² (bank), 94,095.0 um² (top) | 8,721.0 um² (87.534 x 99.630 um), 94,094.5 um² (206.334 x 456.030 um) | release run, `goals` | met |
| Cells per bank | about 24,000 | 15,438 synthesized, 18,317 routed with 264 spare cells | release run | recorded |
| Spine cells | about 15,000 | 19,961 synthesized, 34,978 routed with taps, bus repeaters, the clock trunk, 1,906 hold cells and 354 spare and revision cells | release run | recorded |
| Clock structure designed from the data flow | readable scripts, not stock settings | mean clock arrival of all 36,335 registers at SS 357.7 ps (release 1.0: 536.6 ps), bank clock pins within 1.6 ps, clock power 10.8 mW (12.5 mW) | flat `make clock-skew` of the release run, sign-off power runs | met (estimate) |
| Spare cells and a metal-programmable revision (own target) | ready for metal-only changes | bank 12 clusters, 264 cells, every served register within 22.0 um of a spare gate and 21.2 um of a spare flop; top 15 clusters, 346 cells, 35.5 and 35.3 um; revision field 0x00 on 8 tie-cell pairs; `make check-spares` passes at both levels | release run | met |

All timing and drop figures rest on the typical-only SRAM views and are estimates. The runs are listed in `runs/runs.rst`, each with its record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and the reference model of the specification |
| `protocol/` | Murphi models of the messages and of the bank pipeline |
| `tests/` | directed cases and the project's own reset and scan simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts of both levels (floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS, views), the bank's budget views and the flat checks across them, driven by make |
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
| `make sf_bank-spares`, `make snoop_filter-spares` | each level's spare stage after stitching: clusters of spare cells by the control logic they serve, and the revision's tie cells |
| `make snoop_filter-clock` | the top's clock stage: trunk, bank taps, register groups and their delay chains, with the builder's levels below them |
| `make sf_bank-eco`, `make snoop_filter-eco` | each level's ECO stage after routing, on parasitics extracted as sign-off extracts them |
| `make sf_bank-final`, `make snoop_filter-final` | each level to GDS, with its database, DEF, netlist, parasitics and constraints |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, both equivalence proofs, the whole sign-off run of each level, and the own checks below; `SIGNOFF_FLAGS=--release` runs sign-off in release mode, `--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, scanned netlist, SPEF at SS and FF, SDC of each mode) in `build/handoff/` |
| `make checks` | own checks: four-state reset, scan flush of the final netlists, utilization, floorplan outlines, spare cells, latency |
| `make flat-timing`, `make bank-budgets` | flat timing of the top with all eight banks at SS and FF in both modes, and the bank port delays it measures against the bank's budgets |
| `make clock-skew`, `make ir-combined` | clock latency and skew at both levels and flat, and the combined static drop |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every result. Make it a link to a folder outside the checkout if you like; CI starts with it empty.
