# Mayville-SF

Mayville-SF is the snoop filter of one home node in a 64-core server processor. It takes lookups and updates from the home-node pipeline on four request ports, steers each by address to one of eight banks, and answers on four response ports with the line's hit, unique bit, 16-cluster presence vector and transaction ID. Each bank tracks 256 sets of 8 ways and keeps the 21 high tag bits in a shared 64-entry prefix table, so a way stores only a 6-bit pointer. When the filter drops a line that clusters may hold, it sends a back-invalidation to the snoop generator. A register ring on its own 100 MHz clock reaches the configuration registers and event counters.

It is built in ASAP7 at the slow corner as two levels: the bank partition `sf_bank` (three SRAMs), hardened once and placed eight times as four mirrored pairs, and the top `snoop_filter` with the spine. One layout of each level serves the 800 MHz part of the specification and a 900 MHz speed grade. A derivative, W256, holds each bank's row in one `fakeram7_256x256` (8 SRAMs in the block instead of 24) and drops into the same top layout, since its bank keeps the base bank's abstract.

<img src="runs/snoop_filter_placed.png" alt="Placed top: eight banks around the spine, foot band at the south edge" width="150">

<img src="runs/sf_bank_w256_placed.png" alt="Placed derivative bank: one SRAM in the south-west corner, pins facing the logic" width="150">

The pictures are the placed top of release 2.4 (the placement of release 2.3), with eight banks in mirrored pairs, the spine between them and the foot band at the south edge, and the placed derivative bank, with its one SRAM in the south-west corner and its pin edge facing the logic. `make pictures` makes them.

## Status: release 2.4

Release 2.4 is commit `4979eff`. It holds two products built by one flow, the base product (`sf_bank`, `snoop_filter`) and the derivative W256 (`sf_bank_w256`, `snoop_filter_w256`), which puts one `fakeram7_256x256` in each bank and the base top's layout, with the same netlist, DEF and routes, over the derivative banks (Mayville-SF plan, Derivative W256). Release 2.4 is release 2.3 with one change in the top's ECO stage: the port buffers, slew buffers and port hold cells under the south ports are dealt over the eight rows of the port strip and their nets routed again, so that the top's own cells meet their 1.4% share of the drop at 900 MHz again (1.448% VSS in release 2.3; run record Drop under the south ports). The banks, the top's placement, clock stage and routing are release 2.3's. Both products are closed at 900 MHz at SS, 0.63 V and 100 C, and each layout is signed off at 800 MHz, the specification's targets, and at the 900 MHz speed grade, whose limits keep every other target. The derivative's limits (`signoff/sf_bank_w256.limits.toml` and the three beside it) differ only in the SRAM's power.

The figures below come from the release run of `4979eff` (`make signoff SIGNOFF_FLAGS=--release` in a clean clone with an empty build folder and an empty home folder, 173 minutes up to the last step it ran, with the `snoop_filter_900` run started by hand beside the serial top runs in the same build and with the same options; run record Release 2.4). It rebuilt both banks byte for byte equal to release 2.3's, and both tops byte for byte equal to the working build of `418c459` on release 2.3's routed top, whose whole `--record` runs wrote the top rows of `runs/signoff.csv` (run rows top R23 and W5, flat 12 and W4). Sign-off gave SIGNOFF PASS in release mode for `sf_bank`, `sf_bank_900`, `sf_bank_w256`, `sf_bank_w256_900`, `snoop_filter` and `snoop_filter_900`, and every own check passed at both grades for both products, so every step of the release run passed but the two derivative tops. Sign-off's `frozen` check of `snoop_filter_w256` and `snoop_filter_w256_900` cannot run on a layout equal to its start ("frozen.start is the final layout itself"), while the derivative top is the base top's DEF byte for byte by design. It was tried again in this release and stays a fault of the command (row `snoop_filter_w256*:frozen` in `tb/pending`), and the assembly stage's byte compare stands in, so **the derivative's top is not signed off**. `tb/pending` holds the locked row `*` and the tool row of the derivative top's `frozen`. CI passed when release 2.4 landed (`754bd3f`, 1242 s), and again on a clean clone of `9d080d2` with `make check-ring` (1011 s).

Release 2.2 (`3a81bbc`), 2.1 (`71b2970`), 2.0 (`69a63ce`), 1.3 (`a080003`) and 1.2 (`a0db4ce`) are rebuilt from their own commits with `make signoff SIGNOFF_FLAGS=--release` in an empty build folder (release 1.3's also makes its metal-only change on release 1.2's layouts). `make release-2.0-identity`, which checks release 2.0's ten layout files against their hashes, passes at `71b2970` and is not part of `make signoff`. Release 1.1 is `c7cef90`. Release 1.3's metal-only change (its ECO stage `flow/hold.mk` and `flow/hold/`, its patches, hashes and sign-off configuration in `eco/`, and its fault cases `tests/cases/fault_hold_*.patch`) stays in the tree outside the build and CI, and runs at `a080003` on release 1.2's layouts.

`make check-ring`, part of `make checks` and of CI on top of release 2.4 (the RTL and the layouts are release 2.4's), runs at the top's ports. It makes every ring node hold passing frames behind its reply, resets the ring at six offsets after a reply starts, and follows each reset with another such trial, in which every passing frame must leave `ring_out` once, in order and unchanged. Its clocks keep one phase, so each node's reply meets the stream at one point of a frame, while the resets meet it at all six. It fails on a copy of the ring node whose holding buffer keeps its write pointer through a ring reset, from a start of X and from a start of zeros, while the locked testbench passes all twelve of its runs on that copy.

Open, and written down in Mayville-SF integration notes (Weak points):

- Throughput is met only under our reading of address-uniform traffic, with the high tag drawn from a pool of 63 values, one fewer than the prefix table. With a pool of 95, more than the table, the bench measures 0.055 lookups per cycle against the 2.5 asked for, because the prefix table walks (row Throughput below).
- Writes that victimize ways run at one every two cycles when a set does not recur within eight requests. At uniform sets a request to a set whose back-invalidation the port has not yet accepted waits by the interface's rule, and the rate is 0.440 to 0.500 per cycle (`make check-rate` prints it).
- The derivative top's sign-off `frozen` check cannot run on a layout equal to its start, a fault of sign-off 1.6d, so `snoop_filter_w256` and `snoop_filter_w256_900` end OPEN with every other check passed (row `snoop_filter_w256*:frozen` in `tb/pending`, whose reason starts 'tool:'). The assembly stage's byte compare of the derivative top's DEF with the base top's stands in.
- Every timing, drop and power figure rests on the typical-only SRAM views and is an estimate.
- The thinnest margins are the top's sign-off hold at FF, +4.1 ps (base) and +4.2 ps (derivative) on `req2_flit[32]` into its ingress register, flat hold at FF, +6.1 ps (base, inside bank 2) and +4.2 ps (derivative, the same port path), and flat setup at 900 MHz, +22.5 ps (base) and +23.1 ps (derivative) on `rst_n` to `req2_ready`.
- Sign-off's mutant draw leaves two survivors in each bank (28 of 30). One sticks a candidate of the victim search at 1, which `make check-victim` kills. The other inverts the clock of one reference-count entry's clock gate; in a simulation without delays it moves that entry's updates half a cycle earlier. A count changes only in a cycle in which M issues nothing (a writing request in U, or a walk step with M stopped), and the victim search does not run while counts change, so no read sees the earlier value and no test without delays can detect it. This rests on reading the RTL, not on a proof.
- At the top the draw leaves two survivors. In the draw over all modules (29 of 30), a ring node's `collect_q` is stuck at 0 in the term that clears `request_seen_q` (`rtl/sf_ring_node.sv` line 321). It differs only in a cycle in which a ring reset has already dropped the request, and neither the uses of `request_seen_q` nor any output read that cycle, which rests on reading the RTL. In the control draw (19 of 20), bank 1's prefix table decrements entry 36 whenever the decrement index names it (`rtl/sf_prefix_table.sv` line 147, `decrement` stuck at 1). No test answers it yet, and it has not been analysed.
- The banks' own drop at 900 MHz comes closest to its 0.6% share at 0.506% VDD (base, 0.392% in release 2.2, not traced) and 0.486% VSS (derivative).
- The banks' register skew is 19.4 ps (base) and 16.3 ps (derivative) at SS (15.1 and 15.0 ps in release 2.2, not traced), inside the plan's 25 ps.
- The root's net of the base bank's clock brings the north and west hubs' inputs 82.8 to 85.4 ps at SS, set by the wire. Every hub output and its loads stay under 60 ps (up to 52.6 ps, `make sf_bank-hub-slews`).
- CI is not held under its 20 minutes on every machine. It took 1011 s alone on this machine at `9d080d2`, but 1242 s when release 2.4 landed and 1238 to 1267 s alone on an earlier machine, where the mutant runs of both banks and the top and the bank's layout up to its views ask for more threads than the 15 cores (run record Release 2.3, CI).
- Sign-off's DRC runs on a draw of windows, and the kit has no LVS deck.
- The flow reads setup on port-referenced paths worse than sign-off, on the safe side, because the two take the mean clock arrival over different registers.

| Target | Specification | Measured at 800 MHz | Measured at 900 MHz (grade) | Derivative W256, 800 / 900 MHz | Source | State |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns (grade: 1.111 ns) | worst setup slack: bank +96.4 ps, top +116.6 ps (sign-off), flat +57.0 ps | bank +80.0 ps, top +47.1 ps (sign-off), flat +22.5 ps | bank +85.4 / +71.4 ps, top +116.6 / +47.1 ps (sign-off), flat +57.6 / +23.1 ps | release 2.4 | met (estimate) |
| Hold, also at FF | no violation | worst hold at FF: bank +6.2 ps, top +4.1 ps (sign-off), flat +6.1 ps | the same | bank +6.3 ps, top +4.2 ps (sign-off), flat +4.2 ps | release 2.4 | met (estimate) |
| Ring and scan-shift clocks | 10 ns | sign-off shift setup at SS met at both levels; flat shift worst setup +368.8 ps | flat +229.8 ps (crossings bounded at 1.111 ns) | flat shift worst setup +368.8 / +229.8 ps | release 2.4 | met (estimate) |
| Setup and hold uncertainty | 40 ps, 10 ps | in the constraints; sign-off's `sdc` check passes at both levels | the same | the same constraints; `sdc` passes | release 2.4 | met |
| Port budgets of the top | 440 ps in, 500 ps out, 625 ps binv, 5 ns ring (grade: 35.2%, 40%, 50% of the period) | sign-off's `sdc`, `constrained` and `slack` pass at the top | the same at 391.1, 444.4 and 555.5 ps | the same top; `sdc`, `constrained` and `slack` pass | release 2.4 | met |
| Bank port budgets, both placements | hold in R0 and MY | every flat figure inside the 800 MHz budgets (`make flat-800`) | every flat figure inside the 900 MHz budgets (`make bank-budgets` in `make flat-900`) | every flat figure inside both grades' budgets | release 2.4 | met |
| Modes, scan and clock gating | func and shift, full scan | four chains of 932, 932, 932 and 931 flops per bank; top chains of 7,456, 7,456, 7,456 and 7,448 through the banks, 7,294 on `clk`, 785 on `ring_clk`; each flushed in simulation of the final netlists | the same layout | the same chains, flushed in simulation | `make check-scan`, release 2.3 | met |
| SLVT share per level | at most 25% | bank 0.3%, top 5.9% of final cells (`make check-slvt`) | the same layout | bank 0.3%, top 5.9% | release 2.4 | met |
| Static IR drop per rail | 2% (own shares: bank 0.6%, top 1.4%) | bank 0.450% VDD, 0.430% VSS; top 0.306% VDD, 0.399% VSS; combined 1.146% VDD at `u_bank7`, 0.716% VSS; top's own cells 0.793% / 1.077% | bank 0.506%, 0.484%; top 0.344%, 0.449%; combined 1.287% VDD, 0.805% VSS; top's own cells 0.892% / 1.211% | bank 0.420% / 0.433% and 0.471% / 0.486% (VDD / VSS); combined 0.941% and 1.057% VDD at `u_bank7`; top's own cells 0.885% / 1.211% at 900 MHz | release 2.4 | met, with both levels' shares (estimate) |
| Farthest-bank latency | at most 12 cycles | 8 cycles to every bank | 8 cycles | 8 cycles | bench `test=latency`, `make check-latency` | met |
| Bank rate (one bank, every ready high) | one lookup per cycle, one every two cycles when writing | 1.000 lookups and 0.500 writes per cycle into an empty bank; 0.500 writes per cycle, each victimizing a way and sending its back-invalidation, into a full bank at sets that do not recur within eight requests (0.440 to 0.500 at uniform sets, where a request to a set with an unaccepted back-invalidation waits); every bank, from one port and from four | the same RTL | the same in every bank | `make check-rate` | met (writes with way victims at uniform sets 0.440 to 0.500) |
| Throughput, address-uniform, half writes | at least 2.5 lookups per cycle | 3.107 with bank, set and low tag uniform and the high tag from a pool of 63, one fewer than the prefix table, no walk after warm-up; 0.055 with a pool of 95, more than the table | the same RTL | the same figures | bench `test=workload` | met only under that reading; missed (0.055) for traffic with more high tags than the prefix table |
| DRC and LVS | clean, no class beyond a stock block's | no marker beyond the stock classes at either level (DRC on a draw of windows); LVS traced to the cells' pins, and at the top to the bank pins | the same layout | no marker beyond the stock classes at either level | release 2.4 | met |
| Bench, gate simulation, coverage, mutants | pass | bench and gate simulation pass at both levels; coverage 98.2% of lines and 96.9% of branches (bank), 99.1% and 98.5% (top); mutants 28 of 30 (bank) and 29 of 30 (top), and 19 of 20 in the top's control draw (CI at `9d080d2`); of the bank's survivors `make check-victim` kills the victim search's, and the clock gate's inversion is listed | the same runs in the 900 MHz configurations | bench and gate simulation pass; coverage 98.2% / 96.9% (bank); mutants 28 of 30 (bank), the same two survivors | release 2.4 | met |
| Equivalence of the scanned netlists | proved | bank and top placed netlists EQUIVALENT with `scan_en` at 0 | the same layout | bank placed netlist EQUIVALENT (`make sf_bank_w256-equiv`); the top is the base top's netlist | `make sf_bank-equiv`, `make snoop_filter-equiv` in release 2.4 | met |
| Die area | at most 8,722.0 um² (bank), 94,095.0 um² (top) | 8,721.0 um² (87.534 x 99.630 um), 94,094.5 um² (206.334 x 456.030 um) | the same outlines | the same outlines | release 2.3, `goals` | met |
| Cells per bank | about 24,000 | 15,440 synthesized, 18,354 routed with 264 spare cells | the same layout | 15,555 synthesized, 17,937 routed with 220 spare cells | release 2.4 | recorded |
| Spine cells | about 15,000 | 22,459 synthesized, 37,832 routed with taps, bus repeaters, the clock trunk, hold cells and 338 spare and revision cells | the same layout | the same top | release 2.4 | recorded |
| Power (own figure) | | block 152.86 mW, bank 18.27 mW, on the activity of the bench's workload run (3.107 lookups per cycle, clk at 1.25 ns) | block 171.49 mW, bank 20.49 mW | block 113.36 / 127.34 mW, bank 13.33 / 14.98 mW | release 2.4 | recorded (estimate) |
| Clock structure designed from the data flow | readable scripts, not stock settings | mean clock arrival of all 37,330 registers at SS 360.7 ps, bank register skew 19.4 ps (target 25); trunk input slew 58.8 ps (target 60), bank clock pins within 1.8 ps (target 2) | the same tree | bank register skew 16.3 ps; trunk slew and bank pins as the base | flat `make clock-skew`, release 2.3 | met |
| Spare cells and a metal-programmable revision (own target) | ready for metal-only changes | bank 12 clusters, 264 cells, every served register within 22.8 um of a spare gate; top 14 clusters, 322 cells and 16 revision tie cells, within 38.6 um; revision field reading 0x01; `make check-spares` passes | the same layout | bank 10 clusters, 220 cells, within 22.7 um; top as the base | release 2.4 | met |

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
| `scripts/` | own checks: SLVT share, floorplan targets, scan chains, utilization, latency, bank port budgets, the two grades' bank budgets, the derivative's abstract against the base bank's, wire by window |
| `signoff/`, `designs/` | sign-off configuration of each level of both products at 800 MHz and at the 900 MHz grade |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator, Yosys, the ORFS ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels and on the derivative's bank (design and bench at its top), and beside them both products' banks through placement with the equivalence proof, early sign-off at both frequencies and floorplan check, then, from the placed base bank on, its tree, routing and views beside its checks, and the top's early sign-off at both frequencies; the derivative top's design and bench and `make check-ring` run beside both |
| `make` | both products to their final layouts: the base product's levels, then the derivative's bank and its top |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make sf_bank-place`, `make snoop_filter-place` | each level through placement |
| `make sf_bank-spares`, `make snoop_filter-spares` | each level's spare stage after stitching: clusters of spare cells by the control logic they serve, and the revision's tie cells |
| `make snoop_filter-clock` | the top's clock stage: trunk, bank taps, register groups and their delay chains, with the builder's levels below them |
| `make sf_bank-eco`, `make snoop_filter-eco` | each level's ECO stage after routing, on parasitics extracted as sign-off extracts them |
| `make sf_bank-final`, `make snoop_filter-final` | each level to GDS at the 900 MHz grade, with its database, DEF, netlist, parasitics and constraints |
| `make signoff` | both products from a clean checkout to GDS and hand-off views, the equivalence proofs, the whole sign-off runs of all eight configurations (`sf_bank`, `snoop_filter`, their `_900` forms and the four `_w256` ones), the own checks of each product and the checks across both levels at each frequency, three steps at a time with a log each in `build/signoff/steps/`; `SIGNOFF_FLAGS=--release` runs sign-off in release mode |
| `make sf_bank_w256-TARGET`, `make snoop_filter_w256-TARGET`, `make w256-TARGET` | any level or product target for the derivative, such as `sf_bank_w256-final`, `snoop_filter_w256_900-signoff`, `w256-views`, `w256-checks` (with the abstract compare), `w256-flat-900` |
| `make release-2.0-identity` | release 2.0's synthesized and final netlists, DEFs, GDS and spare lists against `runs/release-2.0.sha256`, which holds at release 2.1 (`71b2970`) |
| `make sf_bank-hub-slews` | each bank clock hub's cell, load and slews at SS and FF on the final layout |
| `make sf_bank_900-signoff`, `make snoop_filter_900-signoff` | the whole sign-off run of a level at the 900 MHz grade (`make sf_bank-signoff`, `make snoop_filter-signoff` at 800 MHz) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, scanned netlist, SPEF at SS and FF, SDC of each mode at each grade) in `build/handoff/` |
| `make checks` | own checks: four-state reset, scan flush of the final netlists, utilization, floorplan outlines, SLVT share, spare cells, latency, the two grades' bank budgets, the victim search, each bank's rate (`make check-rate`), and frames held at the ring nodes across ring resets (`make check-ring`) |
| `make check-rate-patch` | writes `tests/cases/throughput/binv_path_release_2_2.patch` anew from git: the committed RTL back to release 2.2's back-invalidation path, on which `make check-rate` must fail |
| `make flat-800`, `make flat-900` | the checks across both levels at one frequency: flat timing at SS and FF in both modes, the bank port budgets, the clock targets at each level and flat, and the combined static drop |
| `make flat-timing`, `make bank-budgets`, `make clock-skew`, `make ir-combined` | each of those alone, at `FLAT_GRADE` (900 by default) |
| `make sf_bank-histogram`, `make snoop_filter-histogram`, `make flat-histogram` | setup slack by path group at SS (placed level or flat) |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every result. Make it a link to a folder outside the checkout if you like; CI starts with it empty.
