# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine. One layout of each level serves the 800 MHz part of the specification and a 900 MHz speed grade.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

The picture is the placed top of release 2.0: eight banks in mirrored pairs, the spine between them and the foot band at the south edge. `make pictures` makes it.

## Status: release 2.0

Release 2.0 is commit `69a63ce`. It is new base layers of both levels, closed at 900 MHz at SS, 0.63 V and 100 C, with release 1.3's function in the RTL (CONTROL bit 2, INGRESS_HOLD, and the identification register at 0x5346_0101). The one layout of each level is signed off twice: at 800 MHz against `signoff/sf_bank.limits.toml` and `signoff/snoop_filter.limits.toml`, the specification's targets, and at 900 MHz against the speed grade's `signoff/sf_bank_900.limits.toml` and `signoff/snoop_filter_900.limits.toml`, which keep every other target. The constraints are one text by level and mode, and `SF_GRADE` (800 or 900) sets the period and the port budgets (Mayville-SF plan, Speed grade (release 2.0)).

`make signoff SIGNOFF_FLAGS=--release` on a clean clone of `69a63ce`, with the build folder empty and an empty home folder, rebuilt both levels byte for byte as the working build and gave **SIGNOFF PASS** for `sf_bank`, `sf_bank_900`, `snoop_filter` and `snoop_filter_900` in release mode (run record Release 2.0). Every own check passed at both frequencies but one clock target of our own plan, the top's trunk input slew (below), so `make signoff` ends with FAIL at its steps `flat-800` and `flat-900`. CI passed on `69a63ce` on a clean clone with an empty home folder in 860 s beside the release run; it now runs the early sign-off at both frequencies. `tb/pending` holds the locked row `*` and the one open row `clock-skew`.

How the grade was planned, tried, rebudgeted and closed is in the run record Speed grade, and the plan's section was reviewed before the build (SG-1 to SG-6 in Mayville-SF design review). Release 1.3 (`a080003`) and release 1.2 (`a0db4ce`) are rebuilt from their own commits: `git checkout a080003`, then `make signoff SIGNOFF_FLAGS=--release` in an empty build folder, which rebuilds release 1.2's layouts and makes 1.3's metal-only change on them; `git checkout a0db4ce` and the same command give release 1.2 alone. Release 1.1 is `c7cef90`.

Open, and written down in Mayville-SF integration notes (Weak points):

- The top's clock trunk input slew is 61.7 ps at SS against the plan's own target of 60 ps, so `make clock-skew`, `make flat-800` and `make flat-900` fail on it and `make signoff` ends in FAIL at those two steps. It stands in `tb/pending` (row `clock-skew`). Every sign-off run passes.
- Every timing, drop and power figure rests on the typical-only SRAM views and is an estimate.
- The thinnest margins are the top's sign-off hold at FF, +5.2 ps on `req1_flit[16]`, the bank's +6.2 ps and flat +5.9 ps on the port-to-port path `rst_n` to `req3_ready`. At 900 MHz flat setup is +35.1 ps on `rst_n` to `req1_ready`, and the combined drop is 1.242% of the 2% per rail.
- The bank's clock stage made some hubs weaker (a BUFx4 where a BUFx16f stood) to even its registers; the corners' timing covers it, but the wire varies more with a weak driver.
- Sign-off's DRC runs on a draw of windows, and the kit has no LVS deck.
- The flow reads setup on port-referenced paths worse than sign-off, on the safe side, because the two take the mean clock arrival over different registers.

| Target | Specification | Measured at 800 MHz | Measured at 900 MHz (grade) | Source | State |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns (grade: 1.111 ns) | worst setup slack: bank +80.5 ps, top +127.8 ps (sign-off), flat +69.6 ps | bank +66.5 ps, top +93.3 ps (sign-off), flat +35.1 ps | release run | met (estimate) |
| Hold, also at FF | no violation | worst hold at FF: bank +6.2 ps, top +5.2 ps (sign-off), flat +5.9 ps | the same | release run | met (estimate) |
| Ring and scan-shift clocks | 10 ns | sign-off shift setup at SS met at both levels; flat shift worst setup +310.0 ps | flat +171.0 ps (crossings bounded at 1.111 ns) | release run | met (estimate) |
| Setup and hold uncertainty | 40 ps, 10 ps | in the constraints; sign-off's `sdc` check passes at both levels | the same | release run | met |
| Port budgets of the top | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring (grade: 35.2%, 40%, 50% of the period) | sign-off's `sdc`, `constrained` and `slack` pass at the top | the same at 391.1, 444.4 and 555.5 ps | release run | met |
| Bank port budgets, both placements | hold in R0 and MY | every flat figure inside the 800 MHz budgets (`make flat-800`) | every flat figure inside the 900 MHz budgets (`make flat-900`); closest setup `rst_n` 627.2 of 750 ps, closest hold `rst_n` 41.5 ps against 30 ps | release run | met |
| Modes, scan and clock gating | func and shift, full scan | four chains of 932 flops per bank; top chains of 7,456 through the banks, 6,290 on `clk`, 785 on `ring_clk`; each flushed in simulation of the final netlists | the same layout | `make check-scan`, release run | met |
| SLVT share per level | at most 25% | bank 1.0%, top 6.9% of final cells (`make check-slvt`) | the same layout | release run | met |
| Static IR drop per rail | 2% (bank 0.6%, top 1.4%) | bank 0.350% VDD, 0.403% VSS; top 0.300% VDD, 0.348% VSS; combined 1.107% VDD at `u_bank7`, 0.669% VSS; top's own cells 1.005% | bank 0.393%, 0.452%; top 0.337%, 0.391%; combined 1.242% VDD, 0.750% VSS; top's own cells 1.131% | release run | met (estimate) |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | 8 cycles | bench `test=latency`, `make check-latency` | met |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.079 (high-tag pool of 63) | 3.079 per cycle | bench `test=workload` | met |
| DRC and LVS | clean, no class beyond a stock block's | no marker beyond the stock classes at either level (DRC on a draw of windows); LVS traced to the cells' pins, and at the top to the bank pins | the same layout | release run | met |
| Bench, gate simulation, coverage, mutants | pass | bench and gate simulation pass at both levels; coverage 98.2% of lines and 96.9% of branches (bank), 99.1% and 98.5% (top); mutants 29 of 30 at each level | the same runs in the 900 MHz configurations | release run | met |
| Equivalence of the scanned netlists | proved | bank and top placed netlists EQUIVALENT with `scan_en` at 0 | the same layout | `make sf_bank-equiv`, `make snoop_filter-equiv` in the release run | met |
| Die area | at most 8,722.0 um² (bank), 94,095.0 um² (top) | 8,721.0 um² (87.534 x 99.630 um), 94,094.5 um² (206.334 x 456.030 um) | the same outlines | release run, `goals` | met |
| Cells per bank | about 24,000 | 15,656 synthesized, 18,512 routed with 264 spare cells | the same layout | release run | recorded |
| Spine cells | about 15,000 | 19,756 synthesized, 35,275 routed with taps, bus repeaters, the clock trunk, 1,923 hold cells and 338 spare and revision cells | the same layout | release run | recorded |
| Power (own figure) | | block 152.96 mW, bank 18.33 mW | block 171.60 mW, bank 20.56 mW | release run | recorded (estimate) |
| Clock structure designed from the data flow | readable scripts, not stock settings | mean clock arrival of all 36,334 registers at SS 368.0 ps, bank register skew 23.4 ps (target 25), bank clock pins within 0.9 ps (target 2); trunk input slew 61.7 ps against the target of 60 ps | the same tree | flat `make clock-skew` of the release run | missed (trunk slew), listed |
| Spare cells and a metal-programmable revision (own target) | ready for metal-only changes | bank 12 clusters, 264 cells, every served register within 22.2 um of a spare gate; top 14 clusters, 322 cells, within 37.1 um; revision field on 8 tie-cell pairs, reading 0x01; `make check-spares` passes | the same layout | release run | met |

All timing and drop figures rest on the typical-only SRAM views and are estimates. The runs are listed in `runs/runs.rst`, each with its record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and the reference model of the specification |
| `protocol/` | Murphi models of the messages and of the bank pipeline |
| `tests/` | directed cases and the project's own reset and scan simulations |
| `constraints/` | SDC by level and mode, one text for both speed grades (`SF_GRADE`) |
| `flow/` | the layout scripts of both levels (floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS, views), the bank's budget views and the flat checks across them, driven by make |
| `tools/` | the tool layer: make variables, synthesis script, equivalence job, versions |
| `scripts/` | own checks: SLVT share, floorplan targets, scan chains, utilization, latency, bank port budgets and the two grades' bank budgets |
| `signoff/`, `designs/` | sign-off configuration of each level at 800 MHz and at the 900 MHz grade |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator, Yosys, the ORFS ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the bank through placement with its equivalence proof, early sign-off at both frequencies and floorplan check, and the top's early sign-off at both frequencies |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make sf_bank-place`, `make snoop_filter-place` | each level through placement |
| `make sf_bank-spares`, `make snoop_filter-spares` | each level's spare stage after stitching: clusters of spare cells by the control logic they serve, and the revision's tie cells |
| `make snoop_filter-clock` | the top's clock stage: trunk, bank taps, register groups and their delay chains, with the builder's levels below them |
| `make sf_bank-eco`, `make snoop_filter-eco` | each level's ECO stage after routing, on parasitics extracted as sign-off extracts them |
| `make sf_bank-final`, `make snoop_filter-final` | each level to GDS at the 900 MHz grade, with its database, DEF, netlist, parasitics and constraints |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, both equivalence proofs, the whole sign-off run of each level at 800 MHz (`sf_bank`, `snoop_filter`) and at 900 MHz (`sf_bank_900`, `snoop_filter_900`), the own checks and the checks across both levels at each frequency; `SIGNOFF_FLAGS=--release` runs sign-off in release mode |
| `make sf_bank_900-signoff`, `make snoop_filter_900-signoff` | the whole sign-off run of a level at the 900 MHz grade (`make sf_bank-signoff`, `make snoop_filter-signoff` at 800 MHz) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, scanned netlist, SPEF at SS and FF, SDC of each mode at each grade) in `build/handoff/` |
| `make checks` | own checks: four-state reset, scan flush of the final netlists, utilization, floorplan outlines, SLVT share, spare cells, latency, the two grades' bank budgets |
| `make flat-800`, `make flat-900` | the checks across both levels at one frequency: flat timing at SS and FF in both modes, the bank port budgets, the clock targets at each level and flat, and the combined static drop |
| `make flat-timing`, `make bank-budgets`, `make clock-skew`, `make ir-combined` | each of those alone, at `FLAT_GRADE` (900 by default) |
| `make sf_bank-histogram`, `make snoop_filter-histogram`, `make flat-histogram` | setup slack by path group at SS (placed level or flat) |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every result. Make it a link to a folder outside the checkout if you like; CI starts with it empty.
