===========================
Mayville-SF protocol models
===========================

Tracking cluster presence is the filter's main job, so we check it with two small Murphi models alongside the bank RTL. The message model follows requests, responses and back-invalidations between the clusters, the home node, one filter bank and the snoop generator. The pipeline model steps one bank cycle by cycle, with its SRAM schedule, prefix table, walker and output queues. Both are run by ``make model`` (``protocol/model.mk``) with Debian's rumur, whose C is compiled with ``-O2 -mcx16`` and run on two threads with a limit of 300 s per run. The run fails when a check fails, when a run does not complete, or when a cover point is never reached.

Each fix the models depend on is a constant in the model. ``make model`` also builds one variant per fix with that constant changed, and each of those runs must end in a named counterexample. A variant that passes fails ``make model``.

Message model
=============

``protocol/messages.m`` holds two clusters, a home node, two request ports, one filter bank and a snoop generator. The bank serves one request at a time from either port, in order within a port. Responses and back-invalidations may wait at their ports as long as the home node and the snoop generator like.

* A cluster may read shared, read unique (also from shared), or evict. It drops a line when it sends the eviction.
* The home node sends each request on a port of its choice, keeping the rule that requests for one line go on one port unless the earlier one has been answered. It serializes read transactions on one line. On a response it snoops the other holders (invalidate for READ_UNIQUE, downgrade of a unique holder for READ_SHARED) and then grants the line.
* The snoop generator takes a back-invalidation when it has room and invalidates every cluster listed. It first lets every home transaction on the line that was answered before the back-invalidation finish. A transaction answered after it waits for its invalidations.
* The bank fills the lowest invalid way or any victim way, and allocates any free entry or walks any entry of lowest non-zero count. These choices are left open, and the pipeline model checks the exact ones.

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Size
   * - Clusters
     - 2
   * - Request ports, requests queued per port
     - 2, 1
   * - Requests sent and not yet answered, all ports
     - 2
   * - Lines, all in one set
     - 3
   * - Ways, prefix entries
     - 2, 2
   * - Responses between the bank and the home node
     - 2
   * - Back-invalidations not yet accepted
     - 2
   * - Back-invalidations held by the snoop generator
     - 1

It runs in two layouts. In the victim layout two of the lines share a prefix, so fills victimize ways but no walk occurs. In the walk layout the three lines have three prefixes, so a full set always needs a walk and no way victim occurs.

Checks:

* At most one cluster holds a line unique, and then no other cluster holds it.
* Every cached copy is tracked, or a back-invalidation or home-node snoop that will remove it is still on its way. A read response still travelling to the home node counts for the snoops it will cause, and so does the pending fill of a request that started a walk.
* Every unique copy is tracked as unique with a single presence bit, or is covered in the same way.
* After every bank step, a unique way has one presence bit, each count equals the valid ways pointing to its entry, a valid way points to a valid entry holding its prefix, and no line is in two ways.
* A message that its receiver does not expect is an error: a response for no waiting transaction or for another line, opcode or port, a miss with presence, a unique response without exactly one holder, a shared grant to a holder, a unique grant to the unique holder, and a back-invalidation with no presence.
* At any point the clusters may stop sending. Everything in flight must then drain, and a state in which nothing can fire is a deadlock.

The model leaves out data values, since the filter holds none, and checks ownership in their place. It also leaves out reset, the ring, more banks, the latency of the ports, and snoop messages in flight (a snoop and its answer are one step). Responses of the bank may pass each other between ports, which is more freedom than the foot gives.

Pipeline model
==============

``protocol/bank_pipe.m`` steps one bank. One rule is one clock edge. Its inputs are the requests arriving in the bank queue, the way the LFSR picks (any way), and the ready inputs of the response and back-invalidation ports. All decisions read the state before the edge.

* M takes the queue head only when U does not write, C holds no write to its set, its set has no unaccepted back-invalidation, and the response and back-invalidation queues have room for every request in flight. M matches the prefix and allocates the lowest free entry, which the next request in M sees. An entry is free when it is invalid, or has count 0 and no request in C or U carries its index.
* C compares the row read in M and picks the lowest invalid way or the LFSR way. U writes the row (every READ and EVICT writes), updates the counts, queues the response and queues a way victim.
* An allocation that finds no free entry is answered at the normal time. The bank then drains, takes an entry freed meanwhile, or else walks the valid entry with the lowest non-zero count (lowest index on a tie). The walker reads a set in one cycle and writes it back in a later one, once the back-invalidation queue has room for every way it clears. The request is then re-read through M, C and U without a second response.
* Responses cross to the foot against credits. A back-invalidation crosses only when the response queue is empty, counts the responses the foot holds as it crosses, is offered at the port once those have left the foot, and leaves the bank queue when its credit returns. Responses that reach the foot after it do not hold it.
* A one-at-a-time reference of the rows is applied in issue order when each request reaches U, with the same LFSR way, and by the walker set by set.

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Size
   * - Sets, ways, prefix entries, prefixes
     - 2, 2, 2, 3
   * - Address pool
     - 7 lines (set 0: two lines on one prefix and one on each other, set 1: one per prefix)
   * - Clusters
     - 1 (2 in the presence run)
   * - Bank queue, response queue, response credits
     - 2, 3, 1
   * - Back-invalidation queue, foot back-invalidation entries
     - 2, 1
   * - Requests per run after reset
     - 4 (3 in the presence run)
   * - Requests per run after the preloaded start
     - 3 (2 in the presence run)

The preloaded start holds the rows that four fills leave behind (both sets full, both entries at count 2), so that walks over both sets and walks that wait for back-invalidation room are reached within the request budget.

Checks:

* The rows equal the reference in every state, compared by address, unique bit and presence.
* Each count equals the valid ways pointing to its entry, no prefix is in two entries, and a unique way has one presence bit.
* The SRAMs never read and write in one cycle.
* Every response, the early one of a request that starts a walk included, and every way victim equal the reference.
* A walk never starts while an entry is free, and it leaves no reference to the victim entry.
* No response leaves U for a line whose back-invalidation is not yet accepted.
* Every run ends with all queues empty, under any pattern of port backpressure (a state whose every step leaves it unchanged is a deadlock).

Cover points make sure that the runs reach a head held by a write to its set, a head held by an unaccepted back-invalidation, a request using an entry allocated the cycle before, an early response, an entry freed during the drain, a walk, a walk waiting for back-invalidation room, a re-read waiting for a held back-invalidation, a re-read that victimizes a way, a back-invalidation waiting behind a response, requests in C and U with one more waiting for M, and an EVICT that leaves other holders (presence run).

The model leaves out the clear after reset and reset itself, the boundary registers and the length of the credit loops, the LFSR sequence, and the reserved opcodes (they behave as LOOKUP). Sequences longer than four requests from reset are not explored. The one-cluster run has presence 0 or 1 only, so presence combinations rest on the two-cluster run with three requests.

Runs
====

Figures from ``make model`` on two threads. Times vary by about 10 % between runs on the shared machine. The whole target, with the twelve compilations, takes about 8 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 10 16

   * - Run
     - Model and constants
     - States
     - Time (s)
     - Result
   * - messages_victim
     - message model, victim layout
     - 2,689,342
     - 86
     - pass
   * - messages_walk
     - message model, walk layout
     - 4,513,598
     - 138
     - pass
   * - bank_pipe
     - pipeline model, one cluster
     - 5,975,860
     - 99
     - pass
   * - bank_pipe_presence
     - pipeline model, two clusters, 3 and 2 requests
     - 984,316
     - 18
     - pass

The counterexample runs end within 8 s each (below).

Counterexamples
===============

Each counterexample is written as a directed test at the top-level ports in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 20 24

   * - Run
     - Change
     - Check that fails
     - Test
   * - messages_binv_overtakes
     - back-invalidation offered without waiting for earlier responses
     - every cached line is tracked or covered
     - ``cex_binv_overtakes_response.txt``
   * - messages_two_ports
     - home node sends one line on two ports
     - every cached line is tracked or covered
     - ``cex_read_passes_evict.txt``
   * - messages_no_set_hold
     - set served while its back-invalidation is held
     - at most one unique holder
     - ``cex_victim_read_before_binv.txt``
   * - messages_snoop_before_grant
     - snoop generator invalidates on acceptance
     - every cached line is tracked or covered
     - ``cex_snoop_before_grant.txt``
   * - messages_snoop_waits_all
     - snoop generator also waits for transactions not yet answered
     - deadlock
     - ``cex_binv_ready_waits_for_response.txt``
   * - bank_pipe_no_set_wait
     - no wait for a write to the same set in C
     - response hit differs from the reference
     - ``cex_read_after_write_same_set.txt``
   * - bank_pipe_no_binv_hold
     - no hold of a set with an unaccepted back-invalidation
     - response for a line with an unaccepted binv
     - ``cex_lookup_of_victim_before_binv.txt``
   * - bank_pipe_no_recheck
     - no recheck for a free entry after the drain
     - walk started while an entry was free
     - ``cex_walk_on_freed_entry.txt``
   * - messages_walk (first version)
     - property that counted only filled ways
     - every cached line is tracked or covered
     - ``cex_walk_early_response.txt``

The last row was not a fault of the design. The early response of a request that starts a walk lets the home node grant the line before the fill, and the bank serves nothing in between. The property now counts the pending fill as tracking, and the test checks the window at the ports.

With every fix in place neither model found a fault in the design. What they found is that the filter's rules hold only together with rules on its neighbours, listed below.

Decisions for the specification
===============================

The models rest on the following rules. They are stated in Mayville-SF interface, in Mayville-SF plan and, where they are duties of the neighbours, in Mayville-SF integration notes. The RTL's walker takes the other way of item 8 and sends a set's back-invalidations one per cycle (Mayville-SF plan, Bank pipeline).

#. A cached copy is covered, and so safe, while the filter tracks it or while a back-invalidation or home-node snoop that will remove it is on its way. "Not yet accepted" alone is too narrow, because after acceptance the cluster keeps the line until the snoop generator's invalidation reaches it.
#. The snoop generator orders a back-invalidation against home-node transactions on its line by transfer order at the ports. Transactions answered before it finish (snoops and grant) before its invalidations, and transactions answered after it wait for them. Without the first half the ordering case fails even with the filter's fix (``messages_snoop_before_grant``). Waiting also for transactions not yet answered deadlocks (``messages_snoop_waits_all``).
#. The home node sends requests for one line on one port, or waits for the earlier response (``messages_two_ports``).
#. The home node never makes ``rsp<i>_ready`` wait for a back-invalidation or for a snoop that needs one, and the snoop generator never makes ``binv_ready`` wait for a response or a request. A back-invalidation waits for every earlier response of its bank, and a request to its set waits for the back-invalidation, so either wait closes a loop.
#. The models assume that the home node finishes read transactions on one line one at a time. A home node that overlaps them must order their snoops and grants by response order, as for back-invalidations.
#. An EVICT from a cluster that a back-invalidation is invalidating may reach the filter after the back-invalidation. It changes nothing, since the line is untracked.
#. A request that starts a walk is answered at the normal time with hit 0, and its fill happens after the walk. No other request of the bank is served between that response and the fill.
#. The walker writes a set back only when the back-invalidation queue has room for every way it clears. With eight ways ``sf_binv_queue`` therefore needs at least eight entries, unless the walker sends a set's back-invalidations one per cycle before the write-back. The walker keeps the row it read in a register, since the SRAM's read data is defined only in the cycle after the read.
#. The request that failed to allocate takes the write slot on its first pass like every READ. Its re-read after the walk passes the same M conditions as any request, the set hold included, and sends no response.
#. M reserves response room for every request in C and U and the head, and back-invalidation room for every READ in C and U and the head.
#. A back-invalidation waits while responses of its bank are in the response path. It is not starved for good, because the first request to its set stops the bank until it has left.
