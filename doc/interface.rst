=====================
Mayville-SF interface
=====================

``snoop_filter`` tracks which of 16 core clusters may hold each line of its home node's address share. The home-node pipeline sends requests on four request ports, and each request is answered on the response port of the same number. Lines that the filter drops while clusters may still hold them leave on the back-invalidation port towards the snoop generator. A byte-wide register ring on its own clock reaches the configuration registers and the event counters.

This document states what is seen at the ports and registers. Every number and rule that verification needs is here, once, except the duties of the neighbours, which are listed in Mayville-SF integration notes. The implementation is described in Mayville-SF plan.

Ports
=====

All request, response, back-invalidation and scan ports are on the south edge, and the ring ports are on the north edge. Every port but the clocks is synchronous to the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns in ``func`` (800 MHz) or 1.111 ns in the 900 MHz grade, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``req<i>_valid``
     - in
     - 1
     - ``clk``
     - Request port i = 0 to 3
   * - ``req<i>_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``req<i>_flit``
     - in
     - 64
     - ``clk``
     - Request flit
   * - ``rsp<i>_valid``
     - out
     - 1
     - ``clk``
     - Response port i = 0 to 3
   * - ``rsp<i>_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``rsp<i>_flit``
     - out
     - 32
     - ``clk``
     - Response flit
   * - ``binv_valid``
     - out
     - 1
     - ``clk``
     - Back-invalidation port
   * - ``binv_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``binv_flit``
     - out
     - 64
     - ``clk``
     - Back-invalidation flit
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[5:0]``
     - in
     - 6
     - see Scan
     - Scan chain inputs
   * - ``scan_out[5:0]``
     - out
     - 6
     - see Scan
     - Scan chain outputs
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset, active low, synchronous
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring input
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``ring_clk``
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring output
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``ring_clk``
     -

Timing budgets
--------------

The block comes in two speed grades of one layout, the 800 MHz part and the 900 MHz grade, which differ only in the ``clk`` period. The budget is the delay outside the block, counted from the mean clock arrival at the block's registers. The core ports' budgets are fixed shares of the ``clk`` period (35.2% in, 40% out, 50% on the back-invalidation port), rounded up to 0.1 ps. Minimum delays are 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. Setup uncertainty is 40 ps and hold uncertainty 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Input, 800 MHz
     - Output, 800 MHz
     - Input, 900 MHz
     - Output, 900 MHz
   * - ``req<i>_valid``, ``req<i>_flit``, ``rsp<i>_ready``, ``rst_n``, ``scan_en``, ``scan_in[4:0]``
     - 440 ps
     -
     - 391.1 ps
     -
   * - ``req<i>_ready``, ``rsp<i>_valid``, ``rsp<i>_flit``, ``scan_out[4:0]``
     -
     - 500 ps
     -
     - 444.4 ps
   * - ``binv_ready``, ``binv_valid``, ``binv_flit``
     - 625 ps
     - 625 ps
     - 555.5 ps
     - 555.5 ps
   * - ``scan_in[5]``, ``scan_out[5]`` (``ring_clk``)
     - 3.52 ns
     - 4 ns
     - 3.52 ns
     - 4 ns
   * - Ring ports
     - 5 ns
     - 5 ns
     - 5 ns
     - 5 ns
   * - Every port in ``shift``
     - 5 ns
     - 5 ns
     - 5 ns
     - 5 ns

``req<i>_ready`` depends combinationally on ``rst_n``. This port-to-port path has 1250 - 440 - 500 - 40 = 270 ps inside the block at 800 MHz and 1111 - 391.1 - 444.4 - 40 = 235.5 ps in the 900 MHz grade. Every other port is registered inside the block.

Handshakes
==========

A transfer on a valid/ready port takes place at a rising ``clk`` edge at which valid and ready are both high.

* ``req<i>_ready`` never depends on ``req<i>_valid``.
* ``req<i>_flit`` is read only at the transfer, so the home node may change it, or lower ``req<i>_valid``, while its request waits.
* Once ``rsp<i>_valid`` or ``binv_valid`` is high, it stays high with its flit unchanged until the transfer. The only exception is a core reset (see Reset).
* ``rsp<i>_ready`` and ``binv_ready`` may change at any time.

Flit formats
============

The line address is bits [40:0] of the request flit and of the back-invalidation flit. Its three low bits select the bank.

.. list-table:: Request flit, ``req<i>_flit``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - bank
     - Bank 0 to 7
   * - [10:3]
     - set
     - Set 0 to 255 in the bank
   * - [19:11]
     - low tag
     -
   * - [40:20]
     - high tag
     - The prefix
   * - [43:41]
     - opcode
     - 0 LOOKUP, 1 READ_SHARED, 2 READ_UNIQUE, 3 EVICT, 4 to 7 reserved
   * - [47:44]
     - source
     - Requesting cluster, 0 to 15
   * - [61:48]
     - transaction ID
     - Copied into the response
   * - [63:62]
     - reserved
     - Sent as zero, ignored

.. list-table:: Response flit, ``rsp<i>_flit``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - transaction ID
     - From the request
   * - [29:14]
     - presence
     - Bit c set when cluster c held the line
   * - [30]
     - unique
     -
   * - [31]
     - hit
     - The line was tracked

.. list-table:: Back-invalidation flit, ``binv_flit``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [40:0]
     - line address
     - Same layout as the request flit
   * - [56:41]
     - presence
     - The line's presence when it was dropped, never zero
   * - [57]
     - cause
     - 0 way victim, 1 prefix walk
   * - [63:58]
     - zero
     -

The filter copies transaction IDs and never checks them.

Line state
==========

Each bank has 256 sets of 8 ways and a prefix table of ``PREFIX_ENTRIES`` entries. ``PREFIX_ENTRIES`` is 64 until the first synthesis count, and the specification allows 40 to 64. A way holds a pointer to a prefix entry, the low tag, a unique bit and a 16-bit presence vector. A way is valid when its presence is non-zero. A prefix entry holds a valid bit, a 21-bit prefix and a count of the valid ways that point to it.

A line is tracked when a valid way of its set points to a valid entry holding its high tag and holds its low tag. Its state is that way's presence and unique bit. An untracked line has presence 0 and unique 0. A line is tracked in at most one way.

After reset every way is invalid, every entry is invalid with count 0, and every bank's LFSR holds its reset value (see Fill).

Operations
==========

Each request is served by its bank in bank order (see Ordering). The response always reports the line's state before the request: hit is 1 when the line was tracked, presence and unique are its values then (zero when untracked), and the transaction ID is the request's. A request's own change never shows in its own response.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Opcode
     - Writes
     - Line tracked
     - Line not tracked
   * - LOOKUP (0)
     - no
     - No change
     - No change
   * - READ_SHARED (1)
     - yes
     - Sets the source's presence bit and clears unique
     - Fill with presence = source, unique = 0
   * - READ_UNIQUE (2)
     - yes
     - Presence becomes the source alone, unique = 1
     - Fill with presence = source, unique = 1
   * - EVICT (3)
     - yes
     - If the source's bit is set, clears it and clears unique. A line whose presence becomes 0 is no longer tracked and its entry's count falls by one. If the bit is clear, no change.
     - No change
   * - 4 to 7
     - no
     - As LOOKUP
     - As LOOKUP

A writing request takes the bank's SRAM write slot whether or not its row changes, so a bank serves one request per cycle when none writes and one every two cycles when all write.

Fill
----

A fill makes the line tracked in one way of its set and raises its entry's count by one. The entry is the one that holds the line's prefix, or a newly allocated one (see Prefix table). The way is the lowest-numbered invalid way of the set. When all eight ways are valid, the victim way is bits [2:0] of the bank's LFSR, and the LFSR then advances once. The victim line stops being tracked, its entry's count falls by one, and it is sent as a back-invalidation with cause 0 and its presence before the fill. The victim is never the line being filled.

The LFSR is 16 bits, one per bank, reset to 16'h0001. It advances only when a victim is chosen, as ``lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``. The choice of victim is visible only in which line is back-invalidated. A checker that does not model the LFSR can accept any valid way of the set, since the back-invalidation names it.

Prefix table
------------

A request's prefix is present when a valid entry holds it, whatever that entry's count. A READ_SHARED or READ_UNIQUE that misses and whose prefix is absent allocates an entry. It takes the lowest-numbered free entry, and the next request in the bank already sees the new entry, so two requests with the same new prefix never take two entries.

An entry is free when its valid bit is clear, or when its count is 0 and no request that the bank has issued but not finished carries its index. A request carries the index of the entry that its prefix matched or allocated, and a count falls only when the request that lowers it finishes, so an entry whose last line an EVICT or a way victim has just dropped may not yet be free for the requests right behind it. That changes which entry is taken but never a response.

Full table
----------

When an allocation finds no free entry, the following happens in this order.

#. The request's response is sent at the normal time with hit 0, unique 0 and presence 0, which is its state before the request since an absent prefix matches no way. No second response is ever sent for it.
#. The bank issues nothing more and lets its earlier requests finish.
#. If an entry has become free meanwhile, the request takes it, and no walk takes place.
#. Otherwise the victim entry is the valid entry with the lowest non-zero count, the lowest index winning a tie. Every tracked line of the bank whose high tag is the victim prefix is dropped and sent as a back-invalidation with cause 1 and its presence. The bank goes through the sets in increasing order, so their sets never decrease at the port, and the order of the messages of one set is free. The victim's count reaches 0.
#. The request fills its line as in Fill, in the freed entry. It may victimize a way like any other fill.
#. The bank issues again, starting with the request behind it.

Between the early response and the fill, the home node may already grant the line to the requesting cluster. That copy is covered (see Back-invalidations) by the fill still to come, because the bank serves no other request before it.

The walked prefix always has the lowest non-zero count of all present prefixes. When two prefixes tie, the one in the lower entry wins, and entry numbers depend on the timing noted under Prefix table, so a checker that does not model the pipeline accepts either. A walk takes about 512 cycles plus any wait for the ``binv`` port.

Back-invalidations
==================

A back-invalidation is sent for a way victim (cause 0) and for each line of a prefix walk (cause 1). Its presence lists the clusters that may still hold the line. A bank keeps each of its back-invalidations until the ``binv`` port has accepted it, and while it keeps one, no request to the same set of that bank is served. Requests behind such a request in the bank wait too.

The filter and its neighbours keep every cached copy covered. A copy is covered while the filter tracks it, or while a back-invalidation or a home-node snoop that will remove it is still on its way. A back-invalidation that has been transferred at ``binv`` therefore still covers the copies it lists until the snoop generator's invalidations reach the clusters, and after a READ_UNIQUE the other holders are covered by the home node's snoops. The rules below and the neighbours' duties in Mayville-SF integration notes (Neighbours) keep this property.

These rules hold at the ports.

* A back-invalidation is valid at ``binv`` only after the responses of every request that its bank served before it, the request whose fill or walk caused it included, have been transferred at their response ports.
* Once a line has been dropped by a victim choice or a walk, every later response for that line (in bank order) that reports it not tracked becomes valid only after the line's back-invalidation has been transferred at ``binv``.
* Back-invalidations of one bank leave in the order in which the bank created them. Between banks the order is free.

A back-invalidation is offered after the responses of the requests its bank served before it have been transferred, and also waits for responses of later requests of its bank that reach the foot before it. While the bank keeps answering requests to other sets faster than its responses leave, it can wait as long as that lasts. At the latest, a request to its set stops the bank at the head of the bank queue, and the back-invalidation is offered once the bank's remaining responses have been transferred. With every ready high, a bank whose writes each victimize a way serves one write every two cycles and sends each write's back-invalidation about two cycles after the write's response.

Ordering
========

Bank order is the order in which requests enter a bank. A bank takes one request at a time from its four-entry queue, in queue order, and every request sees the state left by all requests before it in bank order. A request from port i to bank k enters bank k after every earlier request of port i has entered its own bank, because a port's oldest request blocks the requests behind it.

.. list-table:: Where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Meeting point
     - Outcome
   * - One port
     - Requests enter their banks in port order. Responses from one bank return on the port in request order. Responses from different banks may return in any order.
   * - One line, two ports
     - Order free (see Neighbours).
   * - One bank, two ports
     - Order free between the ports, kept within each port. The bank's entry is shared round-robin over the four ports, so a port's waiting request enters the bank after at most three requests of other ports.
   * - One set
     - A request reads its set after the earlier request's write, so it sees that write.
   * - One prefix entry
     - An allocation is seen by the next request, which shares the entry when it has the same prefix.
   * - Full table
     - Early response, then the drain, the recheck for a free entry, and the walk, as under Full table. Later requests of the bank wait until the fill is done.
   * - A set whose back-invalidation is not yet accepted
     - Requests to that set, and every request behind them in the bank, wait until the ``binv`` transfer.
   * - A back-invalidation and earlier responses
     - The back-invalidation follows every response of its bank that was produced before it, as under Back-invalidations.
   * - A line after its back-invalidation is accepted
     - The snoop generator orders the home node's transactions on the line against the back-invalidation (see Neighbours).
   * - An EVICT and a back-invalidation of one line
     - Order free. An EVICT from a cluster that the back-invalidation lists may reach the bank after the line was dropped. It finds the line untracked for that cluster and changes nothing.
   * - Responses of several banks on one port
     - Order free.
   * - Back-invalidations of several banks
     - Order free.
   * - Ring accesses
     - One at a time, in the order the ring master sends them.

Neighbours
==========

The outcomes in this document hold when the home node, the snoop generator and the ring master meet their duties in Mayville-SF integration notes (Neighbours), and a testbench's models of these neighbours must meet them too. Where one of two duties is broken, the filter's own behaviour is still defined. Requests for one line on two ports are served in either order (see Ordering), and a command sent before the previous reply has left ``ring_out`` is treated as under Frames.

Reset
=====

Both resets are synchronous to their own clock and may last any number of cycles, from one. No port accepts a transfer while the logic behind it is in reset. A reset of one domain never changes a register of the other domain.

Power-up
--------

The chip asserts both resets at power-up while both clocks run (see Mayville-SF integration notes, Clocks and resets). They may then be released in either order. The ports open as after any core reset, and the first ring access is timed as under Ring accesses and resets.

A four-state simulation needs one more condition. The ring reset must take effect, at a ``ring_clk`` edge with ``ring_rst_n`` low, no later than 56 ``clk`` cycles after the first ``clk`` edge at which ``rst_n`` is sampled high. Otherwise the core side's record of the ring request, which only the ring reset defines, is still unknown when the core side's wait after its reset ends. In hardware that record is a constant, so a later ring reset is safe. With ``ring_clk`` running from power-up, the ring reset takes effect within one ``ring_clk`` cycle (8 ``clk`` cycles).

Core reset alone
----------------

The first reset edge is the first ``clk`` edge at which ``rst_n`` is sampled low.

* ``req<i>_ready`` is low in every cycle in which ``rst_n`` is low, so no request transfer takes place at an edge at which ``rst_n`` is low.
* A response or back-invalidation that is valid at the first reset edge is transferred there if its ready is high. From that edge on, ``rsp<i>_valid`` and ``binv_valid`` are low until the ports reopen. Every request accepted before the reset and not yet answered is dropped without a response, and every back-invalidation not yet transferred is dropped.
* All core state returns to its reset value. Every line becomes untracked, the prefix table empties, the LFSRs return to their reset value, and CONTROL, SCRATCH and every counter return to their reset values.
* After ``rst_n`` rises, every bank clears all its sets. The ports then reopen, with ``req<i>_ready`` high if the skid buffer has room. The first edge at which ``req<i>_ready`` is sampled high is the 256th to 300th edge after the first edge at which ``rst_n`` is sampled high, unless INGRESS_HOLD has been set again since the reset (see Ingress hold). A request presented in the first cycle in which ``req<i>_ready`` is high is accepted and answered normally.
* A core reset during the clear starts the clear again.
* The ring keeps running. Frames to other nodes pass, and an access that meets the core reset is answered as under Ring accesses and resets.

Ring reset alone
----------------

* ``ring_in_valid`` is ignored at every ``ring_clk`` edge at which ``ring_rst_n`` is low.
* ``ring_out_valid`` is low from the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled low until the ring sends a new frame after the reset.
* Every frame being received, passed on or sent is dropped.
* The core side is not affected. Requests, responses, back-invalidations, CONTROL, SCRATCH and the counters go on.
* A command that starts in the first cycle after ``ring_rst_n`` rises is performed and answered normally. Its access may wait until the core side has finished a handshake that was in progress when the ring reset started.

Ring accesses and resets
------------------------

Each command for nodes 0 to 4 is answered by exactly one reply, unless a ring reset drops it or it reaches a node that is still busy (see Frames).

* A command for node n whose last byte is taken from ``ring_in`` at or after the first reset edge and at least n + 2 ``ring_clk`` cycles before the first edge at which ``rst_n`` is sampled high is aborted. Its reply has status 1 (aborted by a core reset) and zero data.
* One taken later, up to 8 ``clk`` cycles after that edge, may be either aborted or performed. A command whose last byte is taken later still is performed after the wait, and a write of it takes effect.
* After a core reset, the core side of every node performs no access and answers no aborted command before the 66th ``clk`` edge after the first edge at which ``rst_n`` is sampled high, 64 cycles after the core flops leave reset. A command that reaches the core side later in this wait is performed after it and answered with status 0.
* ``ring_clk`` must never be slower than 32 ``clk`` periods, because the core side's wait after a core reset must outlast the ring side's sampling of a result.
* A command performed just before a core reset is answered with status 0, or with status 1 if the reset came before the ring side saw its acknowledge. Either way a write is undone by the reset. A read with status 0 returns the value from before the reset.
* A write that was in progress when ``ring_rst_n`` fell takes effect if the core side had seen its request and not otherwise. It never takes effect with reset data and is never repeated.

Register ring
=============

The ring is a chain of five nodes: ``ring_in``, node 0, node 1, node 2, node 3, node 4, ``ring_out``. Each node registers the bytes it passes on, so a frame that no node takes leaves ``ring_out`` five ``ring_clk`` cycles after it entered ``ring_in``.

.. list-table:: Nodes
   :header-rows: 1
   :widths: 15 85

   * - Node
     - Registers
   * - 0
     - Configuration registers and foot counters
   * - 1
     - Event counters of banks 0 and 1
   * - 2
     - Event counters of banks 2 and 3
   * - 3
     - Event counters of banks 4 and 5
   * - 4
     - Event counters of banks 6 and 7

Frames
------

A frame is six bytes on consecutive ``ring_clk`` cycles with valid high.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Header
   * - 1
     - Register address
   * - 2 to 5
     - Data, least significant byte first

.. list-table:: Header
   :header-rows: 1
   :widths: 15 40 45

   * - Bits
     - Command
     - Reply
   * - [7]
     - 1 write, 0 read
     - Copy of the command's bit 7
   * - [6:4]
     - Node
     - Node that replies
   * - [3]
     - 0
     - 1
   * - [2:0]
     - 0, ignored
     - Status

.. list-table:: Status
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 0
     - Done
   * - 1
     - Aborted by a core reset, no effect, data zero
   * - 2
     - No such register, no effect, data zero

A node takes a frame off the ring when its header has bit 3 clear and names that node. The frame's bytes do not pass on. Every other frame, replies and commands for other nodes included, passes unchanged. A command for node 5, 6 or 7 therefore comes back at ``ring_out`` unchanged.

A node that has taken a command performs it in the ``clk`` domain and then sends a reply frame downstream. Byte 1 of the reply is the command's address. For a read with status 0 the data is the register's value, a counter's value being a snapshot taken in the ``clk`` domain. For a write with status 0 the data is the data written. With status 1 or 2 the data is zero. Writes to read-only registers and counters have no effect and return status 0. An address that is not in the tables below, unaligned ones included, returns status 2.

The reply leaves ``ring_out`` within 32 ``ring_clk`` cycles of the command's last byte entering ``ring_in``. When a core reset meets the command, the 32 cycles count instead from the first ``clk`` edge at which ``rst_n`` is sampled high, if that is later. While ``clk`` is stopped, an access to nodes 0 to 4 waits, and the 32 cycles count from the first ``clk`` edge after it runs again. Frames for other nodes pass.

A node performs one command at a time. It is busy from the header of a command until the last byte of that command's reply has left the node. A command for a node that is busy is taken off the ring and dropped without a reply. Any other frame that reaches a node while it sends a reply is held in a six-byte buffer and sent on after the reply. Neither happens while the ring master sends one command at a time.

Registers
=========

All registers are 32 bits. Every register behind a node is in the ``clk`` domain and is reset by ``rst_n`` alone.

.. list-table:: Node 0
   :header-rows: 1
   :widths: 16 22 10 16 36

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0x5346_01\ *rr*
     - Bits 31 to 8 are the constant 0x53_4601. Bits 7 to 0 are the revision *rr*, which a metal-only change of the block sets: 0x00 in release 1.2, 0x01 in release 1.3 and in release 2.0 at both speed grades, which carry 1.3's function in their base layers.
   * - 0x04
     - CONTROL
     - read/write
     - 0x0000_0001
     - Bit 0: counters enabled. Bit 1: writing 1 clears every counter of the block, reads 0. Bit 2: INGRESS_HOLD, from revision 0x01 (see Ingress hold), and in revision 0x00 it reads 0 and ignores writes. Bits 31 to 3 read 0 and ignore writes.
   * - 0x08
     - SCRATCH
     - read/write
     - 0
     - Any value
   * - 0x10 + 4k
     - BUFFER_FULL_k
     - read
     - 0
     - Cycles in which the foot response buffer of bank k (k = 0 to 7) holds four entries
   * - 0x30 + 4p
     - REQUESTS_p
     - read
     - 0
     - Request transfers at port p (p = 0 to 3)
   * - 0x40
     - BINVS
     - read
     - 0
     - Transfers at ``binv``

.. list-table:: Nodes 1 to 4 (node n serves banks 2(n-1) + b, b = 0 or 1)
   :header-rows: 1
   :widths: 24 22 10 10 34

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x00 + 0x20b + 4e
     - EVENT_b_e
     - read
     - 0
     - Count of event e (0 to 5) of bank 2(n-1) + b

.. list-table:: Bank events
   :header-rows: 1
   :widths: 8 16 76

   * - e
     - Event
     - Counted once for each
   * - 0
     - REQUEST
     - Request taken from the bank queue. The re-read of a request after a walk does not count again.
   * - 1
     - HIT
     - Request whose response has hit = 1
   * - 2
     - WRITE
     - Request with opcode READ_SHARED, READ_UNIQUE or EVICT. The clear after reset and the walker's writes do not count.
   * - 3
     - VICTIM
     - Way victim sent for back-invalidation (cause 0)
   * - 4
     - WALK
     - Prefix walk started. A full table that finds a free entry after the drain does not count.
   * - 5
     - STALL
     - ``clk`` cycle in which the bank queue holds a request whose head does not enter the pipeline. The request that starts a drain and a walk stays at the head of the queue until its fill, so those cycles count.

Counter rules:

* Counters are 32 bits wide, wrap, and count by at most one per ``clk`` cycle.
* They count only while CONTROL bit 0 is set.
* A counter shows an event within 16 ``clk`` cycles. An event within 16 cycles of a CONTROL write may or may not be counted under the old value.
* A CONTROL write takes effect at every counter of the block before its reply frame starts.
* A clear and an event in the same cycle leave the counter at 0.

Ingress hold
------------

From revision 0x01, CONTROL bit 2 (INGRESS_HOLD) stops new requests without a reset, so that the home node can drain the block before its clock is gated or its configuration is changed. The block is drained when every accepted request has been answered. A prefix walk may still be sending back-invalidations then. Stopping ``clk`` freezes it, and it goes on when ``clk`` runs again. We call the ``clk`` edge at which node 0 performs a CONTROL write the write edge. The bit takes the written value at that edge.

* While the bit is set, ``req<i>_ready`` is low at all four request ports. It is low from the cycle after the write edge that sets the bit up to and including the write edge that clears it, so no request transfer takes place at any edge after the first write edge and up to the second.
* A request transfer at the write edge that sets the bit itself takes place if ``req<i>_ready`` was high in the cycle before it. That request is accepted and answered normally.
* A request that the home node keeps valid while the bit is set is taken at the first edge after the clearing write edge at which ``req<i>_ready`` is high, which is the edge after the write edge at the earliest. As at any request port, the home node may also lower ``req<i>_valid`` before the transfer.
* Every request accepted before the hold is answered normally. Responses, back-invalidations, the walker, the ring and every counter go on while the bit is set.
* A write of CONTROL takes effect before its reply frame starts. When the reply of a write that sets the bit leaves ``ring_out``, every request port is closed, and when the reply of a write that clears it leaves, the ports are open again, with ``req<i>_ready`` high if the port's skid buffer has room and no reset holds them closed.
* A core reset clears the bit, and a write that meets it is undone as under Ring accesses and resets. The ports then reopen as under Core reset alone. A CONTROL write that node 0 performs after the reset's wait sets or clears the bit as at any other time, so a hold written before the ports reopen keeps them closed past that window, until a write clears it.
* A ring reset alone leaves the bit unchanged, and a write that it meets takes effect or not as under Ring accesses and resets.
* Setting the bit while it is set, or clearing it while it is clear, changes nothing at the ports. The other bits of CONTROL keep their meaning, so a write that sets the hold also writes bit 0 and may clear the counters.

Measured figures
================

The testbench prints two figures, which are compared with the specification's targets.

``FIGURE max_bank_latency_cycles`` comes from the run ``test=latency``. The latency of a request is the number of ``clk`` edges from the edge at which its request transfer completes to the first edge at which its response is valid, with ``rsp<i>_ready`` high and no other traffic in the block. The run measures every bank, every opcode, and a READ_SHARED with a new prefix while the bank's prefix table is full. The figure is the largest latency seen, and must be at most 12. The plan budgets 8.

``FIGURE lookups_per_cycle`` comes from the run ``test=workload``. It is the number of response transfers on the four response ports divided by the number of ``clk`` cycles of the measuring window, which starts after warm-up. During the run every request port has a request valid in every cycle, ``rsp<i>_ready`` and ``binv_ready`` are high, and half the requests write. Bank, set and low tag are uniform. The high tag is drawn from a pool of at most ``PREFIX_ENTRIES`` - 1 values, and the run prints the pool size on the line before the figure. EVICTs keep the tracked lines under 8,192, half of the capacity, so that walks do not occur after warm-up. This is our reading of address-uniform traffic for a prefix-compressed filter, and the figure must be at least 2.5 under it. The same run then repeats the traffic with a pool larger than the table and prints ``FIGURE lookups_per_cycle_wide_pool``, which records the cost of walks and has no target.

Scan
====

``scan_en`` selects shift in every scan flop. In ``func`` it is held at 0. In ``shift`` it is 1 and both clocks run at 10 ns.

.. list-table:: Chains of ``snoop_filter``
   :header-rows: 1
   :widths: 12 20 12 56

   * - Chain
     - Ports
     - Clock
     - Route
   * - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - Chain j runs through chain j of bank 0, then of bank 1, and so on to bank 7
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - Foot and spine flops
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - Ring-side flops of the five nodes

The chains are stitched after placement. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is not read, so the RTL and the netlist agree only with ``scan_en`` held at 0.

Bank partition boundary
=======================

``sf_bank`` is the hardened bank, placed eight times. Its ports all sit on the edge that faces the spine. Every signal across the boundary is registered at both ends, at the foot and inside the bank.

.. list-table:: ``sf_bank`` ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Stage 2 of the foot's reset pipeline. The bank registers it once, so its flops are reset three edges after the top's ``rst_n``.
   * - ``req_valid``
     - in
     - 1
     - Request from the foot
   * - ``req_data``
     - in
     - 61
     - ``bank_req_t``: port [60:59], transaction ID [58:45], source [44:41], opcode [40:38], high tag [37:17], low tag [16:8], set [7:0]
   * - ``req_credit``
     - out
     - 1
     - One pulse per bank-queue entry freed. The foot holds four credits per bank.
   * - ``rsp_valid``
     - out
     - 1
     - Response to the foot
   * - ``rsp_data``
     - out
     - 34
     - ``bank_rsp_t``: port [33:32], response flit [31:0]
   * - ``rsp_credit``
     - in
     - 1
     - One pulse per foot response-buffer entry freed, when the entry moves into a port's output register. The bank holds four credits.
   * - ``binv_valid``
     - out
     - 1
     - Back-invalidation to the foot
   * - ``binv_data``
     - out
     - 55
     - ``bank_binv_t``: cause [54], presence [53:38], high tag [37:17], low tag [16:8], set [7:0]
   * - ``binv_credit``
     - in
     - 1
     - One pulse per message of this bank transferred at the top's ``binv`` port. The bank holds four credits.
   * - ``clear_done``
     - out
     - 1
     - High once the bank has cleared all its sets after reset
   * - ``events[5:0]``
     - out
     - 6
     - One-cycle pulses of the bank events e = 0 to 5
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in[3:0]``
     - in
     - 4
     - Four chains on ``clk``
   * - ``scan_out[3:0]``
     - out
     - 4
     -

The bank sends a back-invalidation across the boundary only in a cycle that starts with its response queue empty, so every response pushed before the message has crossed in an earlier cycle, and no response that crosses with it or after it is older. The foot counts, for each message it holds, the responses of that bank that reached its buffer before the message and are still there, and marks a response port's output register whose response is older than a message of the same bank. It offers the message at ``binv`` when that count is zero and no marked register holds a response of the bank, so after the responses of every request the bank served before it have been transferred. A marked register can hold a response that is older than a later message only, which delays the earlier message and never lets it pass a response. Together these give the order stated under Back-invalidations. The bank keeps each message until its ``binv_credit`` returns, and until then holds requests to the message's set.

The bank takes no request before ``clear_done`` is high. The foot ANDs the eight ``clear_done`` flags into the flag that reopens the ports.

The bank's port budgets at both grades, as its constraints hold them, are given in Mayville-SF integration notes (Bank partition).
