=========================
Mayville-SF design review
=========================

Mayville-SF steers requests from four ports to eight banks, each with a three-stage pipeline over single-port SRAMs and a shared prefix table, and reports dropped lines on a back-invalidation port. Its plan was reviewed against the requirements before any design work. Every finding below was shown with a concrete case worked through the plan, and the plan was changed before the RTL was written. No requirement was eased.

After those changes and the interface decisions, the plan was reviewed a second time. That review found the four cases R2-1 to R2-4. The two protocol models then found the cases M-1 to M-4, which the plan had left open. The clock distribution of release 1.1 (Mayville-SF plan, Clock distribution) was reviewed before it was built, for failures at the corners and in ``shift``, and that review found CLK-1 to CLK-5. The bank's new clock tree was reviewed the same way and found CLK-6 to CLK-11. The spare cells and revision of release 1.2 (Mayville-SF plan, Spare cells and revision) were reviewed on the plan and the first trial build of the spare stage, before the release build, for changes that the mix cannot make, spares that the flow removes, resizes or moves, and spare flops in ``shift``. That review found SP-1 to SP-6, and it found no step of the flow that moves, resizes or removes a spare. The metal-only change of release 1.3 (Mayville-SF plan, Ingress hold) was reviewed on its plan, its RTL patch, the ECO stage and a first working build, before the release run, for a port that takes a flit while it shows ready low, a write that meets a request, the bit across each reset, the scan chain, reach and timing, and the equivalence and frozen set-ups. That review found IH-1 to IH-7, and the testbench's author found IH-8 to IH-10 while writing the tests from the specification. The 900 MHz speed grade of release 2.0 (Mayville-SF plan, Speed grade (release 2.0)) was reviewed on its plan, the trial at 1.111 ns, the constraints of both grades and the first 900 MHz build, before the release build, for a fix that changes a port's cycle behaviour, a skew or exception that borrows time the next stage lacks, a budget that holds in one placement only, a drop or hold figure that the faster clock breaks, and a cell count or SLVT share read at one level and claimed for both. That review found SG-1 to SG-6, and it found no budget that holds in one placement only. The derivative W256 of release 2.1 (Mayville-SF plan, Derivative W256) was reviewed on its plan, the placed trial and the first working build, before the release build, for an abstract that differs from the base bank's so that the top breaks, a pin edge that the M5 ceiling cannot escape, a drop that the one macro breaks, a bench, coverage or mutant set-up that runs the default design while it claims the derivative, and a define that changes the default design. That review found DW-1 to DW-11. It found the pins, chains, budgets, clock load and arrival within the abstract, the escape routed with no overflow, the define reaching synthesis, equivalence and every sign-off check of the derivative, and the base bank and top rebuilt byte for byte.

Test names are runs of the top-level testbench (``+test=NAME``), and the names in parentheses after ``cases`` are its sequences, one for each counterexample of the models. The message model and the pipeline model are the two Murphi models run by ``make model``, and their runs are named as in Mayville-SF protocol models.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A write to set s reads in cycle t and writes at t+2. A request to the same set read at t+1 and compared the old row, so a line got a second way or lost a presence bit, and a prefix count drifted.
     - High
     - M is the queue head's own read cycle, entered only when U does not write and C holds no write to the head's set. The request reads after the write.
     - ``hazards`` (every write opcode followed by every opcode on one set and one line, from one port and from two), ``cases`` (``cex_read_after_write_same_set``), an assertion that the SRAMs never read and write in one cycle, the pipeline model (``bank_pipe``, and ``bank_pipe_no_set_wait`` without the fix)
   * - DR-2
     - With ``binv_ready`` low, a fill victimized line V, held unique by cluster 1. A READ_UNIQUE of V from cluster 3 then missed, and the home node granted V without a snoop.
     - High
     - A back-invalidation stays in its bank until the ``binv`` port accepts it, and no request to its set is served meanwhile. After acceptance the snoop generator orders later requests for the line.
     - ``binv_hold`` (V held with ``binv_ready`` low, then a request for V on another port), ``walk`` (the same after a walk), ``cases`` (``cex_victim_read_before_binv``, ``cex_lookup_of_victim_before_binv``), the message model (``messages_no_set_hold`` without the fix), the pipeline model (``bank_pipe_no_binv_hold`` without the fix)
   * - DR-3
     - ``req<i>_ready`` came from a register, so a flit was accepted at the first reset edge and lost. With the spine reset before the banks, a foot credit count reached 6 against a four-entry queue, the stale clear flag reopened the ports about 256 cycles early, and old responses appeared during the clear.
     - High
     - ``req<i>_ready`` is gated by the raw ``rst_n``. Every core flop is reset exactly three edges after the port. A response valid at the first reset edge completes there, and the response and ``binv`` ports then stay idle until the clear ends.
     - ``reset`` (``rst_n`` pulses of 1, 2, 3 and 20 cycles in saturating traffic, a request in the first cycle that ready is high), the four-state reset simulation
   * - DR-4
     - With toggle handshakes, a ring reset alone returned the ring's toggle to 0, which the core took as a new write of reset data. A core reset alone replayed the last write or returned a counter value nobody had asked for.
     - High
     - Four-phase handshakes. Each side resets only its own registers, a side in reset follows the synchronized level of the other, and a new request starts only when the acknowledge is low.
     - ``ring`` (each reset alone after one and two accesses and in mid-handshake, an access in the first cycle after each reset)
   * - DR-5
     - Clock gates opened only by their function or by ``scan_en`` did not clock during reset. Prefix entries kept valid bits and counts after a reset in traffic, and were unknown after power-up.
     - Medium
     - Each gate's enable includes its domain's reset.
     - ``reset`` (every entry and counter zero after a reset in traffic), the four-state reset simulation, the sign-off's random-start netlist runs
   * - DR-6
     - With every prefix entry in use, an allocation with a new prefix waited for a 512-cycle walk before its response, against 12 cycles.
     - Medium
     - The response (hit 0, unique 0, presence 0) goes out at the normal time. The fill completes after the walk, and the bank issues nothing else until then.
     - ``latency`` (a full-table allocation in every bank), ``walk``, ``cases`` (``cex_walk_early_response``), the pipeline model's comparison with a one-at-a-time reference
   * - DR-7
     - With 21 uniform high-tag bits every fill needs a new prefix, and throughput falls to about 0.06 lookups per cycle.
     - Medium
     - Address-uniform traffic is read as uniform over banks, sets and low tags, with high tags from a pool of at most ``PREFIX_ENTRIES`` - 1 values.
     - ``workload``, which prints the pool size with the figure and then the figure for a pool larger than the table, reported beside the target
   * - DR-8
     - An EVICT of the last line of entry 17 was in C when an allocation found the table full. Entry 17 was free after the drain, but the lowest-count rule walked all 256 sets for nothing.
     - Low
     - An entry freed during the drain is taken without a walk, and a walk victim always has a non-zero count.
     - ``walk`` (the full-table case with the WALK counter staying at zero), ``cases`` (``cex_walk_on_freed_entry``), the pipeline model's check that no walk starts on a free entry (``bank_pipe_no_recheck`` without the fix)
   * - DR-9
     - The foot response buffers limit throughput too. With one-entry buffers the estimate fell from 3.1 to about 2.1 lookups per cycle.
     - Low
     - Four-entry foot response buffers per bank, included in the estimate.
     - ``workload``, ``backpressure``, the BUFFER_FULL counters
   * - DR-10
     - The bank's IR run fed every point of its M5 straps and the top loaded the bank only at its pins, so the drop along the straps between M8 crossings (0.1% at a 10 um pitch, 0.9% at 30 um) was counted at neither level.
     - Low to medium
     - The top's M8 straps are at most 10 um apart per rail over the banks, and the bank's IR run is fed at their crossings with its M5 straps.
     - The bank's sign-off IR check with those feed points, our own flat IR figure for the assembled top
   * - R2-1
     - Cluster 2 reads line X on port 0 while ``rsp0_ready`` is low, and a later fill in X's set victimizes X. The back-invalidation reached the snoop generator first, cluster 2 was invalidated before it had the line, and the grant that followed left an untracked copy.
     - High
     - A bank sends a back-invalidation only when its response queue is empty, and the foot offers it only when the responses of that bank that reached the foot before it have been transferred (Mayville-SF interface, Bank partition boundary). It therefore follows every earlier response of its bank.
     - ``binv_hold`` and ``backpressure`` with the port-order assertion, ``cases`` (``cex_binv_overtakes_response``), the message model (``messages_binv_overtakes`` without the fix)
   * - R2-2
     - A one-cycle ``rst_n`` pulse. While the pipelined reset still held the core for three edges, the raw ``rst_n`` was high again and the ready and clear flags still showed the state before the reset, so a request was accepted and then lost.
     - High
     - ``ports_open`` is cleared at every edge at which ``rst_n`` is sampled low, and set only when all three reset stages are high and every bank has reported its clear.
     - ``reset`` (pulses of 1, 2 and 3 cycles, a request in the first cycle that ready is high)
   * - R2-3
     - Cluster 1 evicts X on port 0 and then reads X again on port 1. The bank takes the READ first and the EVICT second, so the filter stops tracking a copy that cluster 1 holds.
     - Medium
     - Specified, not changed. Order holds only within a port. The home node keeps the requests for one line on one port, or waits for the earlier response.
     - The message model with two ports (``messages_two_ports`` without the rule), ``cases`` (``cex_read_passes_evict``, both orders at the bank), the testbench's random traffic, which obeys the rule
   * - R2-4
     - A core reset during a ring access. The core side dropped its acknowledge, and after the reset it ignored the request that was already high, so the ring side waited for good.
     - Medium
     - After a core reset, the core side acknowledges a request that is already high with status 1 (aborted by a core reset) and zero data. It does so 64 cycles after the reset, so that the held result cannot change while the ring side may still sample it.
     - ``ring`` (a core reset in mid-handshake, then an access in the first cycle after it)
   * - M-1
     - Cluster 1 reads Z unique, and its response is transferred while the home node's grant is still on its way. A fill then victimizes Z, and the back-invalidation follows the response as R2-1 requires. A snoop generator that invalidates as soon as it accepts the back-invalidation reaches cluster 1 before the grant, and cluster 1 then holds Z untracked. The failure of R2-1 returns one step later.
     - High
     - The snoop generator orders a back-invalidation against the transactions on its line by transfer order at the ports, in both directions. Transactions answered before it finish their snoops and grant before its invalidations, and transactions answered after it wait for them. It must not wait for transactions not yet answered, which deadlocks. Stated as a neighbour duty in Mayville-SF integration notes.
     - ``messages_snoop_before_grant`` (fails without the first direction), ``messages_snoop_waits_all`` (deadlock when it also waits for unanswered transactions), ``messages_victim`` and ``messages_walk`` (pass with the rule), ``cases`` (``cex_snoop_before_grant``, ``cex_binv_ready_waits_for_response``), ``binv_hold`` and ``backpressure`` for the filter's part, the port order
   * - M-2
     - A back-invalidation waits for every earlier response of its bank, on any port, and a request to its set waits for the back-invalidation. A home node that holds ``rsp<i>_ready`` low until a ``binv`` transfer, or a snoop generator that holds ``binv_ready`` low until a response or request transfer, closes the loop, and the bank stops for good.
     - Medium
     - ``rsp<i>_ready`` never waits for a transfer on ``binv``, on another response port or for a snoop that needs a back-invalidation, and ``binv_ready`` never waits for a response or request transfer. Stated as neighbour duties in Mayville-SF integration notes.
     - ``messages_victim`` and ``messages_walk`` (deadlock check, with both duties assumed), ``messages_snoop_waits_all``, ``cases`` (``cex_binv_ready_waits_for_response``, in which the set is held while ``binv_ready`` is low, another bank is answered, and the hold ends with the transfer), ``backpressure`` and ``random`` with the readies driven independently
   * - M-3
     - The plan's property "tracked, or covered by a back-invalidation not yet accepted" fails for a correct design. After acceptance a cluster keeps the line until the invalidation reaches it, after a READ_UNIQUE the other holders are untracked until the home node's snoop reaches them, and a request that starts a walk is answered before its fill.
     - Low
     - A copy is covered while the filter tracks it, or while a back-invalidation or home-node snoop that will remove it is still on its way. The fill still owed to a walking request covers the copy granted after its early response. Stated in Mayville-SF interface (Back-invalidations, Full table).
     - ``messages_victim`` and ``messages_walk`` (the first version of ``messages_walk`` failed on the narrow wording), ``cases`` (``cex_walk_early_response``), ``walk``
   * - M-4
     - A walk reaches a set in which all eight ways point to the victim entry. A walker that writes the set back only when the four-entry back-invalidation queue has room for every way it clears never writes it, and the bank stops for good.
     - Medium
     - The walker keeps the row in a register, pushes one back-invalidation per cycle while the queue has room, and writes the set back after the last one. The queue empties through the ``binv`` port without the walker.
     - ``walk`` (a walk in bank 0 over a set whose eight ways all point to the victim entry, reached while ``binv_ready`` is held low, with each way's back-invalidation checked to leave exactly once with its line and presence, and the waiting fill checked by a lookup). The pipeline model keeps the all-room rule with two ways and two queue entries, so it does not cover this case.
   * - CLK-1
     - The trunk's rule drew 64 nm wires on M6 and M7. The kit allows only 32, 160, 288, 416 and 544 nm there, and its deck wants each via as wide as its wire, so every trunk segment breaks the width rules.
     - High
     - The rule keeps the 32 nm width at twice the spacing. The wider wire's gain is recovered in part with SLVT trunk cells.
     - Run record Clock distribution (rule in the final DEF, sign-off's drc and routing checks of release 1.1)
   * - CLK-2
     - The derivation took 30 ps per trunk stage and 10 ps of wire, which the kit's tables and the narrow wire do not give, so the pins come later than 185 ps and the 460 ps target does not follow.
     - Medium
     - Derived again from the tables at 32 nm width with the routing allowance of a first build, 462 ps expected and a target of 475 ps.
     - Run record Clock distribution (flat ``make clock-skew``, mean of all registers at SS)
   * - CLK-3
     - Delay buffers scale from SS to FF by about 0.54 and the bank's tree by 0.62, and one BUFx4 moves the summed offset by 65 ps, so a count of one size leaves a group up to 30 ps from the banks at one corner.
     - Medium
     - BUFx4 until the summed offset turns positive, then swaps to BUFx2 from the last while the larger corner's offset falls.
     - Run record Clock distribution (group offsets at both corners, flat)
   * - CLK-4
     - The foot's return on the lower half, and spine group roots at different distances from their taps, load the taps unequally, which spreads the bank pins by more than 2 ps.
     - Low
     - The first return repeater stands beside the centre, and each spine group's root and delay buffers beside its tap.
     - Run record Clock distribution (bank pin arrivals, flat)
   * - CLK-5
     - Balanced, the foot loses the 38 ps (FF) by which it was clocked after the banks, which the bank inputs' hold figures of the first rebudget contained. Request inputs then fall to about 39 ps against a minimum of 50 ps.
     - Medium
     - The top's repair stages time the banks through their min-side budget views and pad the inputs. Stated in the plan.
     - ``make bank-budgets`` on the flat timing of release 1.1
   * - CLK-6
     - Every hub of the bank is balanced to the latest, so the bank's registers come about 195 ps behind the pin at SS, not 180, and the top's expected 385 ps leaves no room under its 400 ps target.
     - Medium
     - Derived again from the bank stage's blended aim, 400 ps expected and a target of 410 ps.
     - Run record Clock distribution (flat ``make clock-skew``)
   * - CLK-7
     - The bank's balance on a blend of the SS late and FF early arrival bounds neither corner. If the east part scales by 0.60 and the channel by 0.73, the east lands 20 ps after the channel at SS and 13 ps before it at FF, and the register skew reaches about 33 ps.
     - Medium
     - The register skew at both corners judges the blend, against a target of 25 ps, in the plan and in the run record.
     - Run record Clock distribution (the bank's register skew at SS and FF, flat)
   * - CLK-8
     - The blend's scale of 1.55 is not the ratio of the bank's latencies, 1.53 without the derates and 1.69 with them.
     - Low
     - The plan states the scale as an approximation within that range and judges the result by the skew at both corners (CLK-7).
     - As CLK-7
   * - CLK-9
     - The plan said the bank keeps the builder's leaves, but the script cuts at the first level that holds a gate or a register, so some branches keep a level of the builder above their leaves.
     - Medium
     - The plan now describes the cut as made (15 buffers taken out, 36 branches kept).
     - The bank's tree stage log in the release build
   * - CLK-10
     - The SRAMs' clock comes about 30 ps after the bank's registers, which the C stage's budget of 0.93 ns left out.
     - Low
     - The budget is restated as about 0.90 ns. The bank's SS setup is judged by sign-off.
     - Sign-off of the bank in release 1.1 (setup at SS)
   * - CLK-11
     - Registers under different east hubs share only about 45 ps of clock path instead of up to 188 ps, which costs up to 14 ps of SS setup and 9 ps of FF hold on paths between them.
     - Low
     - Stated in the plan. The bank's flow and sign-off time the paths with that pessimism.
     - Sign-off of the bank in release 1.1 (setup at SS, hold at FF)
   * - SP-1
     - A change at a ring node that adds a synchronizer needs two ``ring_clk`` or two ``clk`` flops beside the node. The first placement gave the top six ``ring_clk`` spare flops in all, and node 0's second one stood 142 um away, so five nodes could not each get one.
     - High
     - Each ring node has a cluster of its own with two flops on each clock.
     - Spare stage of the top in release 1.2 (five node clusters and three reach clusters with both clocks), ``make check-spares``
   * - SP-2
     - Lowering the request crossbar's credit limit from 4 to 3 takes about 25 gates over the eight banks' counters, which stand in one column of the foot. One cluster of 17 gates with one ``clk`` flop was within reach, while the farthest-point placement spent whole clusters on single registers at the foot's ends.
     - High
     - Clusters go by demand: each unit's group gets its count (two for the request crossbar) at the mean of its registers, and only the registers still out of reach get further clusters.
     - Spare stage of the top in release 1.2 (two clusters beside the credit column), run record Spare cells and revision
   * - SP-3
     - A reference count that saturates must be built in each of the 64 prefix entries, about 450 gates against 136 spare gates in the bank.
     - Medium
     - Stated in the plan as out of reach of metal, with other changes repeated over the 64 entries.
     - Mayville-SF plan, Spare cells and revision
   * - SP-4
     - An interlock that compares the head's set with the U stage's needs eight XOR or XNOR gates near the C and U registers in the compare channel. One cluster there held two.
     - Medium
     - Every cluster holds two XOR2 and two XNOR2, and the pipeline's group has a cluster by the C and U registers; five clusters stand in the channel.
     - Spare stage of the bank in release 1.2, ``make check-spares``
   * - SP-5
     - A used spare flop left off the chains loads functional data in ``shift`` and is unknown at capture, so the plan's claim that it costs only its own faults was wrong. A spare put on a chain also failed the scan check, which counted chain places against the flops without spares.
     - Medium
     - The plan requires a used flop to join a chain. The scan check counts a spare flop that it finds on a chain as a place of that chain.
     - ``make check-scan`` of release 1.2, Mayville-SF plan, Spare cells and revision
   * - SP-6
     - The reach was measured to the centre of each cluster's row, while its flops stand at the row's ends up to 4.7 um away, so a register could lie 27.6 um from a spare flop against the 25 um limit. The plan's top figures were not those of the build.
     - Low
     - The stage measures the reach to the nearest spare gate and to the nearest spare flop and stops beyond the limit. The plan's figures come from the stage's log.
     - Spare stage of both levels in release 1.2
   * - IH-1
     - The hand-off still gave chain 4 as 6,289 flops and inverting, and said that spares carry no function. A tester program built from it fails every pattern on chain 4 of release 1.3, which has 6,290 flops and does not invert.
     - Medium
     - The integration notes and README give both releases' chains, and the hand-off of release 1.3 carries the chain list that the scan check traced from its final netlist, with the used spares' list.
     - ``make hold-scan`` (chain 4: 6,290 flops, not inverting, flushed), ``make hold-views`` (``snoop_filter.chains``)
   * - IH-2
     - The specification said a request stays valid through the hold "as the handshake requires", but no rule keeps ``req<i>_valid`` high before its transfer. A home node that lowers it makes the sentence false.
     - Low
     - The specification says what a request kept valid sees, and that the home node may lower valid before the transfer.
     - Mayville-SF interface, Ingress hold
   * - IH-3
     - A hold written after a core reset, before the ports reopen, keeps them closed past the 300 cycles that Core reset alone promised.
     - Low
     - The specification says such a write takes effect as at any time and keeps the ports closed until it is cleared, and Core reset alone names the exception.
     - ``reset`` (hold written before the ports reopen, ports closed past 300 cycles, reopened by the clearing write)
   * - IH-4
     - Port 3's ready gate took a NOR2 in cluster 6, 39.8 um from its AND gate, and its route was 41.1 um against the plan's 40 um, while an AND2 of skid ready and not hold was free in cluster 10, 23 um away.
     - Low
     - The stage takes a NOR2 or an AND2 for each port, whichever is nearer. The longest gate route is now 29.6 um.
     - ECO stage of the working build (``wiring.txt``), ``make hold-paths``
   * - IH-5
     - The plan's section had facts wrong: the bit was said to be loaded from CONTROL bit 0, the removed M5 branches were put on ports 1 and 3 instead of 0 and 1, two slacks were rounded differently from the report, and the Clocks section defined ``req<i>_ready`` without the hold.
     - Low
     - Corrected from the RTL, the stage's ``wiring.txt`` and ``paths.txt``.
     - Mayville-SF plan, Ingress hold and Clocks, resets and crossings
   * - IH-6
     - The ``[frozen]`` start is the working build's DEF of release 1.2. A rebuild that differed from the taped-out layout would become the base without notice.
     - Low
     - The ECO stage first holds the release 1.2 layouts, netlist and spare list to the hashes of the release 1.2 run (``eco/release-1.2.sha256``) and stops on any difference.
     - ``make hold-eco``
   * - IH-7
     - Neither fault of the change's sign-off had been seen to fail, gate simulation had not run on the changed netlist, and no fault covered the hold flop's scan hookup, which equivalence does not see with ``scan_en`` at 0. The testbench took the bit across a 3-cycle reset only.
     - Medium
     - A third fault leaves the hold flop's SE on its tie cell and must fail the project's scan flush. The release run's whole sign-off of the change runs the three faults and gate simulation. The testbench adds a one-cycle reset during the hold and writes that meet a reset at several offsets.
     - Faults ``port_3_ungated``, ``revision_on_old_tie`` and ``hold_flop_scan_enable_tied`` in the change's sign-off, gate simulation in it, ``reset`` (one-cycle reset during the hold, hold writes meeting a reset)
   * - IH-8
     - The write edge lies inside the block, so the ports can only bound it between the command entering ``ring_in`` and the reply leaving ``ring_out``. A gate one cycle late passes the testbench.
     - Low
     - The design's assertion ``no_request_while_held`` catches it in every run, and the equivalence of the final netlist with the changed RTL's synthesis fixes the cycle in the layout.
     - Assertion ``no_request_while_held`` (seen firing on a late gate), sign-off's ``equiv`` and ``rtl`` of the change
   * - IH-9
     - The testbench's check that all four ports reopen together assumes that one port's lookups to two banks never fill a skid buffer, which the specification does not state.
     - Low
     - None in the design. The check is the testbench's, and its traffic meets the assumption.
     - ``ring`` (``hold_meets_requests``)
   * - IH-10
     - Sign-off's draw of mutants put none in the changed logic.
     - Low
     - Hand-made faults of the changed RTL instead: the release 1.2 RTL, port 3 ungated, the bit not reset by the core reset. Each fails the testbench.
     - ``ring`` and ``reset`` on those three designs (run record Ingress hold)
   * - SG-1
     - The plan traced the failing paths of release 1.3's layout at 1.111 ns to the victim search and offered retiming it as a fallback. The failing bank-internal ends are fed by the one-cycle allocation (``entry_free`` into ``allocate_fail`` and ``mode``, the lowest free entry into ``match_index`` and ``c_index``), where a register would delay ``req_credit``, the response and the latency. The plan also quoted the bank's +2.8 ps alone as the same path, which it is not.
     - Medium
     - The plan names the allocation and the victim search apart, keeps the allocation in one cycle and offers no retiming of it, and quotes the prefix-table ends alone (+37.8 ps).
     - Release 1.3's failing paths read from the flat histogram and the path report (run record Speed grade), the testbench's ``latency`` run (8 cycles)
   * - SG-2
     - The cell and SLVT figures mixed synthesized and routed counts, quoted the bank only, and kept the plan's old statement that synthesis maps to RVT, which is no longer true at 1.111 ns.
     - Low
     - Each level's cells, LVT and SLVT are quoted on its final cells from ``scripts/slvt_share``, at both levels.
     - ``make check-slvt`` on the release build
   * - SG-3
     - The top's drop was estimated from its own sign-off figure, while flat timing of release 1.2 read the top's own cells at 1.081% VDD and 1.108% VSS, about 1.25% at 900 MHz against the 1.4% share, and ``make ir-combined`` printed that figure without judging it.
     - Medium
     - ``make ir-combined`` fails when the top's own cells drop more than 1.4%, at each grade with that grade's bank power.
     - ``make flat-800``, ``make flat-900`` (``top_worst_pct``)
   * - SG-4
     - The hold estimate assumed release 1.2's hold cells, but the faster netlist and its sizing shorten the minimum paths, and the kept minimum delays left 3.7 to 14.5 ps of the trial's flat hold figures on the inputs, under the 25 ps that the budget rule keeps.
     - Medium
     - The minimum delays are rebudgeted by the rule for both grades, since hold does not depend on the period (inputs 15 to 25 ps lower, outputs 30 to 60 ps higher). Hold cells are counted on the final layouts.
     - ``make bank-budgets`` at both grades, hold cells in run record Speed grade
   * - SG-5
     - Nothing checked that the 900 MHz bank budgets stay inside the 800 MHz ones, which is what lets one layout closed at 900 MHz pass at 800 MHz. The interface also gave 556 ps for a back-invalidation budget that the constraints set at 555.5 ps.
     - Low
     - ``scripts/check_grades`` holds the two bank configurations to equal minimum delays and to no more time inside at 900 MHz than at 800 MHz on any port, and fails otherwise. The interface gives the rounded shares.
     - ``make check-grades`` (seen failing on a response budget 1 ps short and on an unequal minimum)
   * - SG-6
     - The bank's register skew (about 30 ps) and the bank pins' spread (2.8 ps) were above the plan's targets of 25 ps and 2 ps, and ``make clock-skew`` passed at any figure.
     - Medium
     - ``make clock-skew`` judges every target of the plan's clock distribution and fails on a miss. The bank's clock stage sizes every cell from the hubs down for its registers to land near the bank's mean (register skew 23.4 ps at SS, 19.8 ps at FF), and the bank pins then spread 0.9 ps. The trunk's input slew, 61.7 ps against 60 ps, stands in the list of open items.
     - ``make clock-skew`` at both grades (run record Speed grade, Clock targets)
   * - DW-1
     - The abstract compare left out the bank's port arcs, which changed a lot: at FF some derivative outputs came much earlier (``events[4]`` 131 ps, ``clear_done`` 63 ps, ``binv_data`` 52 ps), and eight ``binv`` outputs allowed 92 fF instead of 184 or 368 fF. The plan called the abstract the base bank's without saying so.
     - Medium
     - The plan says that the derivative keeps the LEF, chains, budgets, clock load and mean arrival but not the port arcs, which the port budgets bound as for any bank, against at most 1.7 fF of the top's wire on the ``binv`` pins. Flat timing at both corners with the budgets in both placements at both grades, and the derivative top's whole sign-off runs, are the gate.
     - ``make w256-flat-800`` and ``w256-flat-900`` (``flat-timing``, ``bank-budgets``), sign-off ``snoop_filter_w256`` and ``snoop_filter_w256_900`` (run record Derivative W256)
   * - DW-2
     - Nothing checked that the base product rebuilt at release 2.1 equals release 2.0. The derivative top's ``[frozen]`` section and its byte compare both start from the base top of the same build, so they pass whatever that build gives.
     - Medium
     - ``make release-2.0-identity`` compares the ten layout files of release 2.0 (synthesized and final netlists, DEFs, GDS and spare lists of both levels) with their full hashes and fails on any difference. It was a step of ``make signoff`` in release 2.1 (``71b2970``), where it passes. Release 2.2 changes the banks' RTL, so both levels are new layouts and the check holds only at that commit. The plan says that ``[frozen]`` is against the rebuilt base of the same build.
     - ``make release-2.0-identity`` (seen failing on a changed spare list), release run
   * - DW-3
     - ``make w256-bench`` and ``w256-bench-sim`` ran the base design under the derivative's name, because the locked testbench's targets take neither the define nor the new model.
     - Medium
     - ``make w256-bench`` and its siblings stop with a message. The derivative's bench evidence is sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` in its configurations and the own latency check, which builds with the define and the model.
     - Sign-off ``sf_bank_w256`` (build log with ``-DSF_BANK_W256`` and ``fakeram7_256x256.sv``), ``make w256-check-latency``
   * - DW-4
     - CI did not run the derivative's flow (the single-row floorplan, the macro grid by query, the floorplan check, synthesis and equivalence with the define), and the derivative's function checks in CI left out ``lock``.
     - Medium
     - CI takes both products' banks through placement side by side, with the equivalence proof, early sign-off at both grades and the floorplan check, and the derivative's lines keep ``lock``.
     - CI on the release commit (run record Release 2.1)
   * - DW-5
     - The abstract compare was seen failing on a moved signal pin only. The strap merge, chains, budgets, clock load and arrival never failed in a test.
     - Low
     - ``tests/cases/abstract/run_cases`` runs the compare on ten changed copies of the derivative's inputs, one per item, each of which must fail on its own item, on one with a view missing (exit 2) and on an unchanged copy, which must pass.
     - ``make w256-check-abstract``
   * - DW-6
     - Obstructions were counted, not compared, and supply metal outside the outline was dropped, so a derivative that obstructed M6 would have passed.
     - Low
     - Each obstruction must lie within the base bank's on its layer, and supply metal outside the outline within the base's obstruction.
     - ``make w256-check-abstract`` (cases grown obstruction, added obstruction, supply metal outside)
   * - DW-7
     - The derivative bank has 10 spare clusters of 220 cells against the base bank's 12 of 264, and 20 spare flops against 24, which the plan did not say.
     - Low
     - The plan gives the derivative's spares, their reach (22.1 um against 25 um) and what they can serve.
     - ``make w256-check-spares``
   * - DW-8
     - Several figures of the draft were wrong: the logic region (53.2 um, not 52.2), the base bank's utilization at the floorplan (56.21%), the base drop quoted across VDD and VSS, the macro's supply bars (109 of VDD), its clock pin (y = 83.71 um), and a corner added to a figure of the release record.
     - Low
     - Corrected in the plan.
     - The macro's LEF, the floorplan logs and the run record Release 2.0
   * - DW-9
     - The trial's figure for the derivative's prefix-table group was a scan input into a prefix register, not a functional path.
     - Low
     - Slack by path group also names each group's worst functional path, and the plan quotes it (+173.1 ps, ``count_q`` to ``candidate``, against the base's +72.3 ps).
     - ``make sf_bank_w256-histogram``, ``make sf_bank-histogram``
   * - DW-10
     - The derivative top's byte compare of its DEF sees only that each pin name resolves, not the pins' shapes.
     - Low
     - The plan says so, and names the abstract compare and the derivative top's sign-off as the guards of the pins' geometry.
     - ``make w256-check-abstract``, sign-off ``snoop_filter_w256`` (routing, LVS)
   * - DW-11
     - The plan shared the macro's current evenly over six straps and expected the base bank's drop. Sign-off's analysis puts most of it on the two straps nearest the macro's centre, and the first build read 0.421% / 0.434% at 800 MHz and 0.473% / 0.487% at 900 MHz against release 2.0's 0.350% / 0.403% and 0.393% / 0.452%.
     - Low
     - The plan gives sign-off's figures and their margin to the bank's 0.6% share at both grades, and the combined drop is taken from flat runs at both grades.
     - Sign-off ``sf_bank_w256`` and ``sf_bank_w256_900`` (``ir``), ``make w256-flat-800`` and ``w256-flat-900`` (``ir-combined``)
