# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 for 800 MHz at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

The picture is the placed top of release 1.2, whose base layers release 1.3 keeps: eight banks in mirrored pairs, the spine between them and the foot band at the south edge. `make pictures` makes it.

## Status: release 1.3

Release 1.3 is commit `a080003`. It is release 1.2's base layers with a metal-only change on M1 to M5 and the vias V1 to V4: CONTROL bit 2, INGRESS_HOLD, closes the four request ports without a reset so that the home node can drain the block, and the identification register reads 0x5346_0101 (Mayville-SF interface, Ingress hold; Mayville-SF plan, Ingress hold). Eleven spare cells and one revision tie cell carry it. No cell was added, moved, resized or removed, 31 nets were rerouted, and M6 to M9 with the spine's bus, the clock trunk and the grid did not change. The banks are those of release 1.2.

`make signoff SIGNOFF_FLAGS=--release` on a clean clone of `a080003`, with the build folder empty, rebuilt release 1.2 at both levels, byte for byte, then made the change on the top's final database, and gave **SIGNOFF PASS** for `sf_bank`, for the release 1.2 top `snoop_filter` and for the changed top `snoop_filter-hold`, in release mode, with every own check passing on both tops (run record Release 1.3). The change's own sign-off holds the base layers, ports, pins, outline, clock tree and M6 to M9 frozen against release 1.2's layout, and three faults of the ECO stage fail its checks. The figures below are those of the changed top in that run. CI passed on `a080003` on a clean clone with an empty home folder in 675 s beside the release run; it now also runs sign-off's design and bench checks on release 1.3's patched copy. `signoff/pending` is empty.

How the change was found, routed and checked is in the run record Ingress hold. Release 1.2 is `a0db4ce`, and `make` on this commit still rebuilds and signs it off first, since the change lives only as patches in `eco/` and a stage on release 1.2's final top. Release 1.1 is rebuilt with `git checkout c7cef90` and the same `make signoff` in an empty build folder.

Open, and written down in Mayville-SF integration notes (Weak points):

- Every timing, drop and power figure rests on the typical-only SRAM views and is an estimate.
- The thinnest margins are the top's sign-off hold at FF, +3.8 ps on `req2_flit[30]` (+4.0 ps in release 1.2), the bank's +6.4 ps and flat +6.5 ps. Flat hold on the bank's `req_data` input is 52.5 ps against its 50 ps minimum.
- The bank's register skew rose to 31.9 ps at SS (24.5 ps in release 1.1), because a second leaf buffer under one hub clocks some port registers 18 ps after the mean. The eight bank clock pins now spread by 1.6 ps at SS, within the plan's 2 ps (2.5 ps in release 1.1).
- Release 1.3 used 11 of the top's 346 spare cells. Changes repeated in each of the prefix table's 64 entries are out of the spares' reach. Chain 4 now has 6,290 flops and does not invert, which a test program of release 1.2 does not know.
- The goals allow one cell added and one removed, because sign-off's cell figures count the revision's tie-high cell, whose output was open, as added and the tie-low cell as removed. The layout's cells are unchanged.
- Sign-off's DRC runs on a draw of windows, and the kit has no LVS deck.
- The flow reads setup on port-referenced paths worse than sign-off, on the safe side: `rst_n` to `req3_ready` reads +58.2 ps in the flow's final report (`make hold-paths`) and +115.7 ps in sign-off's `slack` check, because the two take the mean clock arrival over different registers and so count the budgets from different reference registers.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | worst setup slack: bank +90.1 ps, top +115.7 ps (sign-off), flat +57.0 ps | release run | met (estimate) |
| Hold, also at FF | no violation | worst hold at FF: bank +6.4 ps, top +3.8 ps (sign-off), flat +6.5 ps | release run | met (estimate) |
| Ring and scan-shift clocks | 10 ns | sign-off shift setup at SS met at both levels; flat shift worst setup +205.1 ps | release run | met (estimate) |
| Setup and hold uncertainty | 40 ps, 10 ps | in the constraints; sign-off's `sdc` check passes at both levels | release run | met |
| Port budgets of the top | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring | sign-off's `sdc`, `constrained` and `slack` pass at the top | release run | met |
| Bank port budgets, both placements | hold in R0 and MY | every flat figure inside its budget (`make bank-budgets`); closest setup `scan_in`, 5,113.2 of 5,250 ps in shift and `rst_n`, 722.6 of 875 ps in func; closest hold `req_data`, 52.5 ps against a minimum of 50 ps | release run | met |
| Modes, scan and clock gating | func and shift, full scan | four chains of 932 flops per bank; top chains of 7,456 through the banks, 6,290 on `clk`, 785 on `ring_clk`; each flushed in simulation of the final netlists | `make check-scan`, release run | met |
| SLVT share per level | at most 25% | bank 0.9%, top 5.2% of final cells (`make check-slvt`) | release run | met |
| Static IR drop per rail | 2% (bank 0.6%, top 1.4%) | bank 0.350% VDD, 0.403% VSS; top 0.308% VDD, 0.334% VSS; combined 1.110% VDD at `u_bank7`, 0.671% VSS | release run | met (estimate) |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | bench `test=latency`, `make check-latency` | met |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.079 (high-tag pool of 63) | bench `test=workload` | met |
| DRC and LVS | clean, no class beyond a stock block's | no marker beyond the stock classes at either level (DRC on 36 of 90 windows of the bank and 194 of 966 of the top); LVS traced to the cells' pins, and at the top to the bank pins | release run | met |
| Bench, gate simulation, coverage, mutants | pass | bench and gate simulation pass at both levels; coverage 98.2% of lines and 96.9% of branches (bank), 99.1% and 98.5% (top); mutants 29 of 30 at each level | release run | met |
| Equivalence of the scanned netlists | proved | bank and top placed netlists EQUIVALENT with `scan_en` at 0; the changed top's final netlist equal to the patched RTL's synthesis and to the patched RTL (sign-off's `equiv` and `rtl`) | `make sf_bank-equiv`, `make snoop_filter-equiv`, `make hold-signoff` in the release run | met |
| Die area | at most 8,722.0 um² (bank), 94,095.0 um² (top) | 8,721.0 um² (87.534 x 99.630 um), 94,094.5 um² (206.334 x 456.030 um) | release run, `goals` | met |
| Cells per bank | about 24,000 | 15,438 synthesized, 18,317 routed with 264 spare cells | release run | recorded |
| Spine cells | about 15,000 | 19,961 synthesized, 34,978 routed with taps, bus repeaters, the clock trunk, 1,906 hold cells and 354 spare and revision cells | release run | recorded |
| Clock structure designed from the data flow | readable scripts, not stock settings | mean clock arrival of all 36,335 registers at SS 357.7 ps (release 1.0: 536.6 ps), bank clock pins within 1.6 ps, clock power 10.8 mW (12.5 mW) | flat `make clock-skew` of the release run, sign-off power runs | met (estimate) |
| Spare cells and a metal-programmable revision (own target) | ready for metal-only changes | bank 12 clusters, 264 cells, every served register within 22.0 um of a spare gate and 21.2 um of a spare flop; top 15 clusters, 346 cells, 35.5 and 35.3 um; revision field on 8 tie-cell pairs, 0x01 in release 1.3; `make check-spares` and `make hold-spares` pass | release run | met |
| Metal-only change of release 1.3 (own target) | base layers, ports, pins, outline, clock tree and M6 to M9 of release 1.2 unchanged; cells neither added, moved, resized nor removed; nets rerouted at most the plan's 31 | `frozen` passes (M1 to M5 and V1 to V4 changed); 11 spare cells and 1 revision tie cell used, 335 spares left; 31 nets rerouted, +255.5 um and -80.6 um of wire; all new paths met at SS and FF, the tightest hold +25.8 ps (scan into the hold flop) | `make hold-signoff`, `make hold-paths` in the release run | met |

All timing and drop figures rest on the typical-only SRAM views and are estimates. The runs are listed in `runs/runs.rst`, each with its record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and the reference model of the specification |
| `protocol/` | Murphi models of the messages and of the bank pipeline |
| `tests/` | directed cases and the project's own reset and scan simulations |
| `eco/` | release 1.3's change as patches of the RTL and the testbench, and the hashes of the release 1.2 layouts it starts from |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, design and bench on release 1.3's patched copy, the bank through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make sf_bank-place`, `make snoop_filter-place` | each level through placement |
| `make sf_bank-spares`, `make snoop_filter-spares` | each level's spare stage after stitching: clusters of spare cells by the control logic they serve, and the revision's tie cells |
| `make snoop_filter-clock` | the top's clock stage: trunk, bank taps, register groups and their delay chains, with the builder's levels below them |
| `make sf_bank-eco`, `make snoop_filter-eco` | each level's ECO stage after routing, on parasitics extracted as sign-off extracts them |
| `make sf_bank-final`, `make snoop_filter-final` | each level to GDS, with its database, DEF, netlist, parasitics and constraints |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, both equivalence proofs, the whole sign-off run of each level, the own checks below, then release 1.3's change with its views, sign-off and checks; `SIGNOFF_FLAGS=--release` runs sign-off in release mode, `--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, scanned netlist, SPEF at SS and FF, SDC of each mode) in `build/handoff/` |
| `make checks` | own checks: four-state reset, scan flush of the final netlists, utilization, floorplan outlines, spare cells, latency |
| `make flat-timing`, `make bank-budgets` | flat timing of the top with all eight banks at SS and FF in both modes, and the bank port delays it measures against the bank's budgets |
| `make clock-skew`, `make ir-combined` | clock latency and skew at both levels and flat, and the combined static drop |
| `make pictures` | the layout pictures in `runs/` |
| `make hold-src`, `make hold-synth` | release 1.3's patches applied to a copy in `build/hold/src`, and its RTL synthesized |
| `make hold-eco`, `make hold-final` | the metal-only change on release 1.2's final top (checkpoint `build/hold/eco.odb`), then its final layout and GDS |
| `make hold-views`, `make hold-signoff` | release 1.3's hand-off views in `build/handoff/snoop_filter_1.3` (with the used spares and the chains), and its whole sign-off run |
| `make hold-checks`, `make hold-flat`, `make hold-paths` | the own checks on the changed top, the checks across both levels with it, and the slack of the change's new paths |

`build/` holds every result. Make it a link to a folder outside the checkout if you like; CI starts with it empty.
