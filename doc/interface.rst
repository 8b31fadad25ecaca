Interface specification
=======================

This document gives what is seen at the ports and registers of the neuron core
cluster (``ncc_cluster``) and of its hardened core partition (``ncc_core``). It
is written so that the design can be verified from it. Bit ranges are
``[msb:lsb]``, all counters wrap, and signed fields are two's complement.
``N`` is the number of neuron engines in a core (parameter ``NUM_ENGINES``,
3 to 6). Releases 1.x and 2.0 have four engines, and release 3.0, the
six-engine derivative, has six (see Six-engine derivative).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - core clock, 1176 ps (850 MHz, releases 1.x and 3.0), or 1000 ps in
       the 1 GHz speed grade (release 2.0). Every router, core and engine
       register.
   * - ``ring_clk``
     - configuration ring clock, 5.0 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - reset of the ``clk`` domain, active low, asynchronous at the pin.
   * - ``ring_rst_n``
     - reset of the ``ring_clk`` domain, active low, asynchronous at the pin.
   * - ``scan_en``
     - scan shift enable. Held at 0 in the functional mode.

Each level (the spine and each core) synchronizes each reset into its own
domain. The synchronizer asserts at once and releases on the third clock edge
after the pin rises, so a pulse of any width, even shorter than a clock cycle,
reaches every level. Its output then passes through two more plain flops of
the same clock, and only that timed signal resets the logic, so both the
assertion and the release of the internal reset are synchronous to the clock.
The internal reset therefore follows the pin by two to five clock edges, and
the spine and each core can leave reset up to one cycle apart.

While a side is in reset, every valid/ready port of that side drives ready low
and valid low. No transfer is accepted by logic that is in reset.

The 1 GHz speed grade (release 2.0) has the function, ports, registers and
latencies in ``clk`` cycles of release 1.2. What the ports see differently
is only what the ``ring_clk`` side sets, since a ``ring_clk`` cycle is now
five ``clk`` cycles instead of 4.25. The two synchronizer stages through
which a ring node sees its clk domain up take 10 ``clk`` cycles instead of
8.5, and any delay of n ``ring_clk`` cycles at the ports spans 5n ``clk``
cycles instead of 4.25n. Bounds that this document gives in
``clk`` cycles for such timings are stated for both grades where they
differ.

Release 3.0 has the function of release 2.0 at the 850 MHz period. Its
``ring_clk`` cycle is 4.25 ``clk`` cycles again, so every timing that this
document gives for both grades takes the 1.x figure in 3.0. Its counters
take their events one cycle late, as in 2.0 (see Where requests meet), and
its SAT window after a clk reset is given in ``clk`` cycles and in ns under
Saturation flags.

Reset of the clk domain alone
  Clears the router, distributor, merge, the core pipelines, queues, the
  mirror-link counts, the step, the pending table-write half, the read
  response register, the fired-neuron bitmap and every register of the
  register maps below. SRAM contents (tables, weights, neuron states) are kept.
  A ring write that was accepted by a ring node before ``rst_n`` fell and has
  not been acknowledged is held by the node and performed once the clk domain
  has left reset, so the register ends with the written value. A reset can
  also begin just after the write was performed, while its acknowledge is
  still crossing: a node that sees its clk domain in reset within eight
  ``ring_clk`` cycles after taking an acknowledge performs that write again,
  with no second frame. A write held or repeated in this way is performed up
  to 33 ``clk`` cycles (35 in release 2.0) after the internal reset ends (see
  Saturation flags). If it clears a counter, the events counted between the
  reset and the clear are lost. A ring node does not accept a new frame while
  its clk domain is in reset, and sees the clk domain up again 16 ``clk``
  cycles after the clk domain's internal reset ends, plus one to two
  ``ring_clk`` periods of synchronizer.

Reset of the ring domain alone
  Clears every ring node, its byte count and any frame in it that has not
  started to cross into the clk domain. Registers, tables and the clk-domain
  pipelines are kept. The crossing's address and data registers are not reset,
  so a write that has started crossing completes with its own data. A write
  whose request was cleared by the ring reset in the same ``clk`` window as it
  was seen may or may not be performed (order free); no other write is
  affected. After the ring reset the host restarts at a frame boundary.

Packets
-------

Packets are 64 bits, one flit, on valid/ready. The header fields are at the
same positions in every type.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[63:61]``
     - type
     - see the type table
   * - ``[60:59]``
     - phase
     - step number modulo 4 (spikes and ticks)
   * - ``[58:56]``
     - x_lo
     - destination cluster x (unicast), or the low x of the rectangle
   * - ``[55:53]``
     - y_lo
     - destination cluster y (unicast), or the low y of the rectangle
   * - ``[52:45]``
     - core mask
     - bit k delivers to core k (see the core numbering)
   * - ``[44:42]``
     - x_hi
     - high x of the rectangle (region multicast and tick)
   * - ``[41:39]``
     - y_hi
     - high y of the rectangle (region multicast and tick)
   * - ``[38:0]``
     - body
     - depends on the type

.. list-table:: Types
   :header-rows: 1

   * - code
     - type
     - route
     - body
   * - 0
     - spike, unicast
     - XY to (x_lo, y_lo)
     - spike body
   * - 1
     - spike, region multicast
     - tree over x_lo..x_hi, y_lo..y_hi
     - spike body
   * - 2
     - spike, broadcast
     - tree over the whole mesh (0..MESH_X, 0..MESH_Y of the router)
     - spike body
   * - 3
     - tick
     - tree over x_lo..x_hi, y_lo..y_hi
     - unused, zero
   * - 4
     - table write
     - XY to (x_lo, y_lo)
     - table body (bits ``[44:0]``)
   * - 5
     - table read
     - XY to (x_lo, y_lo)
     - table body (bits ``[44:0]``)
   * - 6
     - read response
     - XY to (x_lo, y_lo)
     - table body (bits ``[44:0]``)
   * - 7
     - reserved
     - XY to (x_lo, y_lo)
     - a core drops it and counts it in ``ERR_OTHER``

Table packets (types 4 to 6) are unicast, so they use bits ``[44:39]`` as part
of their body.

.. list-table:: Spike body
   :header-rows: 1

   * - bits
     - field
   * - ``[38:31]``
     - region tag, compared with the tag of the fan-in directory word
   * - ``[30:23]``
     - axon index, the fan-in directory address
   * - ``[22:0]``
     - payload, carried from the fan-out template and not interpreted

.. list-table:: Table body (types 4, 5 and 6)
   :header-rows: 1

   * - bits
     - write (4)
     - read (5)
     - read response (6)
   * - ``[44:41]``
     - table select
     - table select
     - table select of the request
   * - ``[40]``
     - half (0: bits 31..0, 1: bits 63..32)
     - half
     - half of the request
   * - ``[39:32]``
     - word address
     - word address
     - word address of the request
   * - ``[31:29]``
     - data [31:29]
     - return x
     - data [31:29]
   * - ``[28:26]``
     - data [28:26]
     - return y
     - data [28:26]
   * - ``[25:18]``
     - data [25:18]
     - return core mask
     - data [25:18]
   * - ``[17:0]``
     - data [17:0]
     - zero
     - data [17:0]

A read response is sent to (return x, return y) with the return core mask in
the header's core mask field, and phase 0. A core that receives a read
response drops it and counts it in ``ERR_OTHER``.

The router does not know the size of the mesh. A copy whose route goes beyond
the mesh leaves through the edge port, where the chip connects the host or a
sink. Unicast to an x or y beyond the mesh is how the host is addressed.

Core numbering
--------------

.. list-table::
   :header-rows: 1

   * - core mask bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - instance
     - u_core_l0
     - u_core_l1
     - u_core_l2
     - u_core_l3
     - u_core_r0
     - u_core_r1
     - u_core_r2
     - u_core_r3
   * - ring hop
     - 1
     - 2
     - 3
     - 4
     - 8
     - 7
     - 6
     - 5

Row 0 is the southern row. Cores l_k and r_k are mirror partners. The spine's
ring node is hop 0.

Tables
------

Tables are loaded and read in-band by table packets. A word address is taken
modulo the table's depth (upper bits are ignored).

.. list-table::
   :header-rows: 1

   * - select
     - table
     - words x bits
   * - 0
     - fan-in directory
     - 256 x 32
   * - 1
     - fan-in entries
     - 256 x 64
   * - 2
     - fan-out directory
     - 256 x 32
   * - 3
     - fan-out entries
     - 128 x 64
   * - 4 + e
     - weight bank of engine e (e < N)
     - 256 x 64
   * - 10 + e
     - state memory of engine e (e < N)
     - 64 x 64

A table packet whose select names no table of this core (4 + e or 10 + e
with e >= N) is counted only in ``ERR_OTHER`` and leaves a pending half as it
is. A write to it changes nothing, and a read of it is answered with data 0
(a read while another is outstanding is counted in ``ERR_READ`` instead, as
at any table). With six engines (release 3.0) every one of the 16 selects
names a table, so no table packet is counted in ``ERR_OTHER`` there.

.. list-table:: Engine tables by engine count
   :header-rows: 1

   * - N
     - weight banks 0 to N - 1
     - state memories 0 to N - 1
     - selects of absent tables
   * - 3
     - 4 to 6
     - 10 to 12
     - 7 to 9, 13 to 15
   * - 4 (releases 1.x, 2.0)
     - 4 to 7
     - 10 to 13
     - 8, 9, 14, 15
   * - 5
     - 4 to 8
     - 10 to 14
     - 9, 15
   * - 6 (release 3.0)
     - 4 to 9
     - 10 to 15
     - none

The engine count can be read at the ports this way. With no half pending, a
half 1 write to each of selects 4 to 15 is counted in ``ERR_HALF`` for a
present table and in ``ERR_OTHER`` for an absent one, so ``ERR_HALF`` rises
by 2N and ``ERR_OTHER`` by 12 - 2N (12 and 0 in release 3.0). Nothing is
written.

Writes
  A 32-bit table is written by one packet with half 0, a whole write that
  leaves a pending half as it is. A packet with half 1 to a 32-bit table is
  dropped and counted in ``ERR_HALF``. A 64-bit word is written by two
  packets: half 0 (bits 31..0) is held in a one-entry pending register with
  its select and address, and the word is written when half 1 with the same
  select and the same 8-bit address field arrives. A half 1 with no matching
  pending half is dropped and counted in ``ERR_HALF``, and the pending half
  stays, so a later matching half 1 still completes the word. A half 0 to a
  64-bit table that arrives while another is pending replaces it, and the
  older is counted in ``ERR_HALF``. Spikes, ticks and reads between the
  halves do not disturb the pair. A clk reset clears the pending half
  without counting it.

Reads
  A read returns one response packet with the 32 bits that half selects; half
  1 of a 32-bit table reads as 0. At most one read may be outstanding at a
  core (the port contract). A read is outstanding from the cycle it leaves the
  input queue until its response has been sent at ``ev_out``. A read that
  leaves the queue while another is outstanding is dropped and counted in
  ``ERR_READ``, and gets no response. The response register sits beside the output queue, so a read is
  never held up by outgoing spikes. When both are waiting for ``ev_out``, the
  response goes first.

Order
  Table accesses take effect in order with the spikes on the same input.
  A spike accepted before a write to a weight or state word uses the old word,
  and a spike accepted after it uses the new word. A read returns the word as
  left by every spike and write accepted before it, accumulates included.
  Fan-in table accesses wait until the fan-in has finished the earlier spikes.
  Fan-out table accesses take the table's port ahead of the fan-out walk and
  never wait for the walk to end. A fan-out table write during a walk changes
  only the packets that the walk builds after it (order free for the host); the
  host writes these tables only while ``STATUS.walk_done`` is set.

Fan-in directory word (table 0)
  Indexed by the spike's axon index.

  .. list-table::
     :header-rows: 1

     * - bits
       - field
     * - ``[31:24]``
       - tag. The spike is expanded only if its region tag equals this field,
         else it is dropped and counted in ``TAG_MISS``.
     * - ``[23:22]``
       - entry type (0 to 3)
     * - ``[21:14]``
       - base, the first entry address
     * - ``[13:7]``
       - count of entries (0 to 127; 0 expands nothing and is not counted)
     * - ``[6:0]``
       - global axon (channel) g

  Entries base, base + 1, ... are read in order, wrapping at 256.

Weight address
  Every item's weight address is ``waddr = (g * KSQ + local) mod 1024``, with
  ``KSQ`` a core register (k squared of the convolution) and local given by the
  entry type below. The weight is the INT16 in lane ``waddr[1:0]`` (lane 0 is
  bits 15..0) of word ``waddr[9:2]`` of the item's engine's weight bank.

Fan-in entry word (table 1)
  Types 0 and 1 carry four items of 16 bits (item i in bits ``16i+15..16i``).
  Types 2 and 3 drive every engine named in their engine mask.

  .. list-table:: Item of types 0 and 1
     :header-rows: 1

     * - bits
       - field
     * - ``[15]``
       - valid
     * - ``[14]``
       - partner (the item is for the mirror partner's neuron)
     * - ``[13:11]``
       - engine e
     * - ``[10:5]``
       - neuron n (0 to 63 within the engine)
     * - ``[4:0]``
       - local axon (type 1), ignored by type 0 (local = 0)

  .. list-table:: Types 2 and 3
     :header-rows: 1

     * - bits
       - type 2, full connection
       - type 3, convolution
     * - ``[63]``
       - partner
       - partner
     * - ``[61:56]``
       - engine mask (bit e for engine e)
       - engine mask
     * - ``[55:50]``
       - first neuron n0
       - neuron n
     * - ``[49:44]``
       - count - 1 (1 to 64 accumulates per engine)
       - local axon
     * - ``[43:34]``
       - first local l0
       - zero
     * - other
       - zero
       - zero

  A type 2 entry gives ``count`` rounds. In round i (0 to count - 1) each
  engine in the mask gets neuron ``(n0 + i) mod 64`` with local ``l0 + i``.
  A type 3 entry gives one round, in which each engine in the mask gets
  neuron n with local = the local axon. Mask bits of engines that do not
  exist, and items of types 0 and 1 that name an engine e >= N, are ignored.
  With six engines every mask bit names an engine, and only items naming
  engine 6 or 7 are ignored.

Issue rules
  Each engine takes at most one item a cycle. Items of a type 0 or 1 entry
  that share an engine issue in successive cycles in item order, and items of
  one entry for different engines issue together. A word received from the
  mirror partner takes its engine's slot ahead of local items. At most one
  partner-bound item issues in a cycle, and only with a credit reserved for
  it (see the mirror link). A partner-bound item reads its weight from its
  engine's bank in this core and sends ``(e, n, weight)`` to the partner
  instead of accumulating it here.

  A type 2 or 3 entry issues one round a cycle, one item to every engine in
  its mask, and the next entry's first round can issue in the next cycle, so
  these types reach one accumulate per engine and cycle. A type 0 or 1
  entry carries four items, so it gives at most four a cycle whatever the
  engine count. A received mirror word takes its engine's slot from either,
  and partner-bound items and rounds go at one a cycle, as above.

  .. list-table:: Local accumulates a cycle, at most
     :header-rows: 1

     * - entry type
       - N engines
       - four engines (1.x, 2.0)
       - six engines (3.0)
     * - 0, 1 (items)
       - the smaller of 4 and N
       - 4
       - 4
     * - 2, 3 (engine mask)
       - N, with every mask bit set
       - 4
       - 6

State word (tables 10 + e)
  .. list-table::
     :header-rows: 1

     * - bits
       - field
     * - ``[63:48]``
       - potential V, signed 16
     * - ``[47:24]``
       - current I, signed 24
     * - ``[23:8]``
       - threshold TH, signed 16
     * - ``[7:6]``
       - neuron group g (selects the GROUP registers)
     * - ``[5]``
       - fired in the last sweep
     * - ``[4:0]``
       - kept as written

Accumulate
  ``I = sat24(I + sext(w))``, where w is the INT16 weight of a local item or
  the 22-bit current of a received mirror word. Saturation clamps to
  -2^23 .. 2^23 - 1. Items to the same neuron are applied in issue order;
  none is lost, whatever the distance between them.

Fire sweep, for each neuron with group g
  ``i16 = sat16(I >>> IN_SHIFT)`` and ``v1 = sat16(V - leak(V) + i16)``,
  where ``leak(x) = x >>> LEAK_g`` for LEAK_g from 1 to 15 and 0 when
  LEAK_g is 0 (shifts are arithmetic, sums are exact before saturation).

  .. list-table::
     :header-rows: 1

     * - MODEL_g
       - fires
       - new V
       - new TH
       - new I
     * - 0, LIF
       - ``v1 >= TH``
       - VRESET_g if fired, else v1
       - TH
       - 0
     * - 1, adaptive LIF
       - ``v1 >= TH``
       - VRESET_g if fired, else v1
       - ``sat16(TH - tleak(TH - TH_BASE_g) + (fired ? TH_INC_g : 0))``
       - 0
     * - 2, readout
       - never
       - v1
       - TH
       - 0
     * - 3, off
       - never
       - V
       - TH
       - I

  ``tleak(x) = x >>> TH_LEAK_g`` for TH_LEAK_g from 1 to 15 and 0 when it is 0
  (x computed in 17 bits). The fired flag is written with the result, and the
  group and bits 4..0 are kept. A neuron number ``64e + n`` below 256 that
  fires sets its bit in the fired-neuron bitmap. Neurons at 256 and above
  (engines 4 and 5) are readout only: they fire as their model says, but never
  reach the fan-out. With six engines (release 3.0) these are neurons 256 to
  383, and their results are read from their state words (tables 14 and 15),
  fired flag included.

Fan-out directory word (table 2)
  Indexed by the fired neuron number ``64e + n``. The directory has 256
  entries, one for each neuron of engines 0 to 3, and none for engines 4
  and 5.

  .. list-table::
     :header-rows: 1

     * - bits
       - field
     * - ``[31:24]``
       - axon index written into the packet's bits 30..23
     * - ``[23:17]``
       - base, the first fan-out entry address
     * - ``[16:9]``
       - count of entries (0 to 128)
     * - ``[8:0]``
       - zero

Fan-out entry word (table 3)
  A packet template. The packet sent is the template with its phase
  (bits 60..59) replaced by the next step, ``(p + 1) mod 4``, and its axon
  index (bits 30..23) replaced by the directory's. The walk takes fired
  neurons in ascending order, and each neuron's entries base, base + 1, ...
  in order, wrapping at 128.

Step protocol
-------------

Time advances in steps. A core holds a step number p (two bits are visible as
the phase). A packet's distance is ``d = (phase - p) mod 4``.

Integrate
  The core takes packets from the head of its input queue in order. Spikes
  with d = 0 are expanded and accumulated. Spikes with d = 2 or d = 3 (step
  p + 2 or p - 1) are dropped and counted in ``ERR_LATE``. Ticks with d = 2 or
  d = 3 are ignored and counted in ``ERR_TICK``. Table packets are performed
  in order whatever their phase. A spike that expands to nothing (a tag miss
  or a count of 0) may be taken while an earlier spike is still expanding,
  since nothing it does can be seen.

End of step p
  The core ends step p at the first of:

  1. a tick with d = 0 at the head of the input queue (the tick is consumed);
  2. a spike or tick with d = 1 at the head (it stays at the head and is
     processed in step p + 1);
  3. the partner's marker for p has been received and no spike with d = 0 is
     in the input register or anywhere in the input queue. Table packets in
     the queue ahead of such a spike are processed first. The core's own tick
     for p, if it comes later, then has d = 3 and is counted in ``ERR_TICK``,
     so ``ERR_TICK`` counts every tick that arrives after its step has
     ended, for whatever reason.

  When event 3 holds, the step ends at once, and table packets still in the
  queue are performed after the sweep, in order with the packets around
  them. On ending the step the core stops taking packets, drains its
  integrate pipeline, and sends its own phase marker for p on the mirror link
  after its last partial current of step p. The marker needs a free credit
  but reserves none in advance, and it counts as taken like any word.

Fire sweep
  The sweep of p starts when the core has ended p, has received the
  partner's marker for p, has integrated every word received before that
  marker, and the fan-out walk of step p - 1 is done. Every engine sweeps its
  64 neurons, one a cycle, in ascending order. When the sweep ends, the step
  becomes p + 1, the sweep count ``SWEEPS`` increments, the fan-out walk of p
  starts, and the core takes packets again. The walk runs alongside the
  integration of p + 1 and never holds up a sweep other than the next one.

Partner words after the marker
  After taking the partner's marker for p off its queue, the core takes no
  further word off the queue until its own sweep of p has ended. The partner
  sends nothing of step p + 1 before that marker, so no current of p + 1 can
  be lost to the sweep's clear. A word behind the marker stays in the queue,
  holding its credit, and is integrated in step p + 1.

Host contract
  The host sends the tick for step p to the cores of a cluster only when the
  cluster is quiescent, as read below, which guarantees that every spike of
  step p has been accepted by every core of the cluster, fan-out packets
  included. Quiescence also waits for fan-out walks whose packets only leave
  the cluster. Ticking a core as soon as it alone has its spikes is not
  enough, because its marker, or a spike of p + 1 from another core's walk,
  can end its partner's step before the partner's last spike of p arrives.
  Spikes between the cores of one cluster do not cross the cluster's ports,
  so the host reads over the ring, on every node of the cluster,
  ``STATUS.idle`` and the packet counters. The cluster is quiescent when two
  successive reads of all nine nodes show every idle bit set and the same
  counter values.

  A tick packet that names both partners of a quiescent pair ends each
  core's step on its own tick, with no ``ERR_TICK``, because the distributor
  hands both copies over in the same cycle. A partner ticked by a later
  packet can end its step on the marker (event 3) and then counts its own
  tick in ``ERR_TICK``.

  A tick sent too early ends the step at once: later spikes of that step are
  dropped and counted in ``ERR_LATE``. While any fan-out walk is running, an
  early tick can also stop the cluster until the next clk reset, because a
  core that has ended its step takes no packets until its sweep, and its
  sweep waits for its walk, whose packets can wait for that core's input.
  ``STATUS.walk_done`` is set once every packet of the walk has been built
  into the output queue.

Mirror link
-----------

.. list-table:: Mirror word (32 bits)
   :header-rows: 1

   * - bits
     - current word
     - phase marker
   * - ``[31]``
     - 0
     - 1
   * - ``[30:28]``
     - engine e
     - zero
   * - ``[27:22]``
     - neuron n
     - zero
   * - ``[21:0]``
     - current, signed 22 (the weight, sign-extended)
     - ``[1:0]`` step p, rest zero

A word is sent from a flop on ``mir_tx_valid`` and ``mir_tx_data`` and taken
into a flop at the partner's ``mir_rx_valid`` and ``mir_rx_data`` in the next
edge. The receiver queues up to eight words. ``mir_rx_credit[4]`` is link-up,
high when the receiver is out of reset, and ``mir_rx_credit[3:0]`` counts the
words taken off the queue, markers included, modulo 16. Both come from flops
and read as zero in reset. The sender counts words sent, modulo 16, and sends
only while link-up is high and fewer than eight words are outstanding
(sent minus taken). A partner-bound item reserves its credit when it issues,
so the engine pipeline never waits for the link, and received words always
drain. The loop (send, receive, queue, take, count, back) is six cycles, so
eight credits cover one word a cycle.

A partner-bound item leaves on ``mir_tx`` in the cycle in which a local item
issued with it is written to the state memory. The receiver does not check
the step number of a marker, and it takes and discards, without a count, a
current word that names an engine it does not have. With six engines, words
for engines 0 to 5 are integrated, and only those naming engine 6 or 7 are
discarded.

Core ports (ncc_core)
---------------------

Every port is registered next to its pin. A valid/ready transfer happens in
a cycle with both high. Once valid is high, it and the data stay unchanged
until the transfer, or until a reset of the sending side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``ev_in_valid``, ``ev_in_data``, ``ev_in_ready``
     - in, in, out
     - 1, 64, 1
     - incoming packets from the distributor. A register and a four-entry
       queue stand behind the pins. A table packet leaves the queue at the
       head and waits beside it for its table, so up to six packets wait
       behind a spike that is being expanded.
   * - ``ev_out_valid``, ``ev_out_data``, ``ev_out_ready``
     - out, out, in
     - 1, 64, 1
     - outgoing spikes (four-entry output queue) and read responses
   * - ``mir_tx_valid``, ``mir_tx_data``, ``mir_tx_credit``
     - out, out, in
     - 1, 32, 5
     - mirror words to the partner, and its credit
   * - ``mir_rx_valid``, ``mir_rx_data``, ``mir_rx_credit``
     - in, in, out
     - 1, 32, 5
     - mirror words from the partner, and the credit returned
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - in, in, out
     - 1, 8, 1
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - out, out, in
     - 1, 8, 1
     - ring bytes to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan; ``scan_out`` is tied low until scan is inserted

Cluster ports (ncc_cluster)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_n_in_valid``, ``mesh_n_in_data``, ``mesh_n_in_ready``
     - in, in, out
     - 1, 64, 1
     - packets from the northern neighbour; likewise ``mesh_s_``, ``mesh_e_``,
       ``mesh_w_``
   * - ``mesh_n_out_valid``, ``mesh_n_out_data``, ``mesh_n_out_ready``
     - out, out, in
     - 1, 64, 1
     - packets to the northern neighbour; likewise for s, e, w
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - in, in, out
     - 1, 8, 1
     - ring bytes from the host, to the spine's node
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - out, out, in
     - 1, 8, 1
     - ring bytes from core r0, to the host
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 70, 70
     - scan; chains 0 to 5 are the spine's, then eight for each core in mask
       order (l0, l1, l2, l3, r0, r1, r2, r3); ``scan_out`` tied low until
       scan is inserted

Mesh ports are registered on both sides and use the valid/ready handshake of
the core ports. An incoming packet is written straight into an entry of the
four-entry input buffer. Ready comes from a flop, and the buffer keeps one
entry free for the cycle it takes ready to fall. Each mesh output is a
register beside its pins with a spare entry behind it, so the router's
arbitration never waits on the neighbour's ready. Ports hold ready and valid
low in reset.

Router
------

The router has five ports (north, south, east, west, local), a four-entry input
buffer on each, and a round-robin arbiter on each output. North is y + 1 and
east is x + 1. The router's own coordinate (x, y) and the mesh size
(MESH_X, MESH_Y) come from the spine's ``COORD`` register.

Unicast (types 0, 4, 5, 6, 7)
  East while x_lo > x, west while x_lo < x, then north while y_lo > y, south
  while y_lo < y, then local.

Region multicast (type 1), tick (type 3) and broadcast (type 2)
  Broadcast uses the rectangle 0..MESH_X by 0..MESH_Y in place of its fields.
  A packet is copied in X along the source's row and then in Y in each column
  of the rectangle:

  .. list-table::
     :header-rows: 1

     * - input
       - copies sent
     * - local
       - east if x_hi > x; west if x_lo < x; and the column copies below if
         x_lo <= x <= x_hi
     * - from west (travelling east)
       - east if x_hi > x; column copies if x_lo <= x <= x_hi
     * - from east (travelling west)
       - west if x_lo < x; column copies if x_lo <= x <= x_hi
     * - column copies
       - north if y_hi > y; south if y_lo < y; local if y_lo <= y <= y_hi
     * - from south (travelling north)
       - north if y_hi > y; local if y_lo <= y <= y_hi
     * - from north (travelling south)
       - south if y_lo < y; local if y_lo <= y <= y_hi

  Copies never turn from Y back to X, so routes cannot form a cycle. A
  packet for which the table gives no copy at all (a rectangle that lies
  wholly behind it) is dropped in the router without a count. Unicast
  routes depend only on the packet, so a unicast whose destination lies
  behind it leaves by the side it came in.

Several outputs
  A packet that needs several outputs leaves its input buffer when every copy
  has gone, and each copy goes as soon as its own output grants it. Outputs
  arbitrate round robin over the five inputs. The order of packets from
  different inputs on one output is free; packets from one input keep their
  order on every output.

Distributor and merge
  The router's local output goes into a centre register and then into one
  register beside each core, with valid for every core in the packet's core
  mask. The centre register copies the packet to each named core's register as
  soon as that one is free, and takes the next packet when every copy has
  gone. A packet with an empty core mask is dropped. The merge takes a register
  beside each core, merges each row's pair (l_k, r_k), then rows 0 and 1, and
  rows 2 and 3, then the two halves, round robin at each stage, into the
  router's local input. The order of packets from different cores is free;
  packets from one core keep their order.

Configuration ring
------------------

The ring carries bytes on ``ring_clk`` with valid/ready at every hop, in the
handshake of the core ports. It enters at ``ring_in``, passes the spine's
node (hop 0), goes up the left column (l0 to l3, hops 1 to 4), down the right
column (r3 to r0, hops 5 to 8) and leaves at ``ring_out``.

.. list-table:: Frame (four bytes, byte 0 first)
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - ``[7:6]``
     - command: 0 write, 1 read, 2 write acknowledge, 3 read response
   * - 0
     - ``[5:0]``
     - hop count
   * - 1
     - ``[7:0]``
     - register address
   * - 2
     - ``[7:0]``
     - data [15:8] (a read's are ignored)
   * - 3
     - ``[7:0]``
     - data [7:0]

Each node takes a whole frame, then sends it on. A write or read with hop
count 0 is performed at this node: the node crosses it into the clk domain by
request and acknowledge, and sends it on as an acknowledge (command 2, data
as written) or a read response (command 3, data as read), with hop count 0. A
write or read with hop count above 0 is sent on with the hop count less one.
Acknowledges and responses are sent on unchanged. Every frame therefore leaves
at ``ring_out``, in the order it entered. A node holds ``ring_in_ready`` low
in its own reset, while its crossing is busy and while its clk domain is in
reset (within three ``ring_clk`` cycles of the clk domain's internal reset).
A frame that a node held when a ring reset came is lost and never appears at
``ring_out``. Bytes count from 0 at the end of a ring reset, so the host starts every
frame on a four-byte boundary.

Registers are 16 bits. Counters wrap, and a write of any value clears them.
A write to a read-only status register, or to an address with no register,
is acknowledged and changes nothing; a read of an address with no register
returns 0.

.. list-table:: Core registers (hops 1 to 8)
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - STATUS
     - RO
     - [0] idle, [1] walk_done, [3:2] step p, [4] sweeping. Idle: input
       register and queue empty, fan-in and engines empty, mirror queues and
       counts settled (nothing outstanding), walk done, output queue and
       response register empty, not sweeping.
   * - 0x01
     - SWEEPS
     - counter
     - sweeps completed
   * - 0x02
     - PKT_IN
     - counter
     - packets accepted at ``ev_in``
   * - 0x03
     - PKT_OUT
     - counter
     - packets sent at ``ev_out`` (spikes and responses)
   * - 0x04
     - ERR_LATE
     - counter
     - spikes dropped as step p - 1 or p + 2
   * - 0x05
     - ERR_TICK
     - counter
     - ticks ignored
   * - 0x06
     - ERR_HALF
     - counter
     - table-write halves dropped
   * - 0x07
     - ERR_READ
     - counter
     - table reads dropped
   * - 0x08
     - ERR_OTHER
     - counter
     - type 6 and 7 packets and absent tables (with six engines no table is
       absent)
   * - 0x09
     - TAG_MISS
     - counter
     - spikes whose tag did not match
   * - 0x0A
     - SAT (release 1.1, clearing changed in 1.2)
     - sticky, write one to clear
     - [N-1:0] accumulate clamped in engine e, [8+N-1:8] fire sweep clamped
       in engine e, the rest 0 ([5:0] and [13:8] with six engines, see SAT
       bits). A write clears the bits that are 1 in its data
       (release 1.2; in release 1.1 a write of any value clears every bit); a
       clk reset clears all. See Saturation flags below. Release 1.0 has no
       register here.
   * - 0x10
     - KSQ
     - RW
     - [6:0] k squared of the convolution (reset 1)
   * - 0x11
     - IN_SHIFT
     - RW
     - [3:0] current-to-potential shift (reset 0)
   * - 0x20 + 4g
     - GROUP_g MODE
     - RW
     - [1:0] MODEL, [7:4] LEAK, [11:8] TH_LEAK (reset 0)
   * - 0x21 + 4g
     - GROUP_g VRESET
     - RW
     - reset potential, signed 16 (reset 0)
   * - 0x22 + 4g
     - GROUP_g TH_BASE
     - RW
     - threshold base, signed 16 (reset 0)
   * - 0x23 + 4g
     - GROUP_g TH_INC
     - RW
     - threshold increase on firing, signed 16 (reset 0)

.. list-table:: Spine registers (hop 0)
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - STATUS
     - RO
     - [0] idle: router buffers, mesh registers, distributor and merge empty,
       all sampled on one clock edge at most two cycles before the read
   * - 0x01
     - COORD
     - RW
     - [2:0] x, [5:3] y, [8:6] MESH_X, [11:9] MESH_Y (reset x = y = 0,
       MESH_X = MESH_Y = 3)
   * - 0x02 to 0x09
     - PKT_N_IN, PKT_N_OUT, PKT_S_IN, PKT_S_OUT, PKT_E_IN, PKT_E_OUT,
       PKT_W_IN, PKT_W_OUT
     - counter
     - packets accepted and sent at each mesh port

Bits outside a register's fields read 0, and writes to them are ignored.

A write to ``KSQ``, ``IN_SHIFT``, a GROUP register or ``COORD`` while it is
in use takes effect between two fan-in entries (``KSQ``), two neurons of a
sweep (``IN_SHIFT`` and the GROUP registers) or two packets of one router
input (``COORD``), at a point that is free. The host therefore writes these
registers while the cluster is quiescent.

Saturation flags (release 1.1)
------------------------------

This section is new in release 1.1, and its clearing rule changed in release
1.2 (marked below). In release 1.0, address 0x0A has no register: a read
returns 0 and a write is acknowledged and changes nothing.

SAT tells the host that a neuron's current or potential clamped, so that
weights and thresholds can be scaled down. Each bit is set by an event in one
engine and stays set until it is cleared.

.. list-table:: SAT bits
   :header-rows: 1

   * - bit
     - set when
   * - e, for e below N
     - an accumulate in engine e clamped I: the exact sum ``I + sext(w)`` lay
       outside -2^23 .. 2^23 - 1. Local items and received mirror words count
       alike.
   * - 8 + e, for e below N
     - in engine e's fire sweep, a neuron whose MODEL_g is not 3 (off) has
       ``I >>> IN_SHIFT`` outside the 16-bit range (i16 clamped), or
       ``V - leak(V) + i16`` outside it (v1 clamped), or, for MODEL_g 1, a
       new TH whose exact value lies outside it in either direction
   * - all others, and the bits of absent engines
     - never (read 0)

.. list-table:: SAT bits with six engines (release 3.0)
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - accumulate clamped, bit e for engine e (0 to 5)
   * - ``[7:6]``
     - 0
   * - ``[13:8]``
     - fire sweep clamped, bit 8 + e for engine e (0 to 5)
   * - ``[15:14]``
     - 0

With four engines bits ``[7:4]`` and ``[15:12]`` read 0. Engines 4 and 5
set their bits as every engine does, readout only or not.

A sum that lands exactly on a limit is not a clamp. For example, with I at
2^23 - 16, a weight of 15 leaves I at 2^23 - 1 and sets nothing, while a
weight of 16 clamps I to 2^23 - 1 and sets bit e. A neuron whose model is off
never sets a bit, whatever its fields hold.

Clearing (changed in release 1.2)
  SAT is write one to clear. A write to 0x0A clears exactly the bits that
  are 1 in its data; a bit whose data bit is 0 keeps its value, so a write of
  0 clears nothing. Ones written to the bits of absent engines and to the
  reserved bits change nothing (those bits read 0 all the same). A reset of
  the clk domain clears every bit; a ring reset leaves SAT as it is. The
  other registers do not change: a write of any value to a counter still
  clears it.

  The host reads SAT and writes back the value that it read. A clamp in a bit
  that the read returned as 0 is therefore never cleared by that write and is
  always seen in a later read, whatever the time between the read and the
  write-back. A bit that the read returned as 1 is cleared by the write-back;
  a clamp in that bit between the read and the write-back joins the one
  already reported.

  Release 1.1 clears every bit on a write of any value. There, a clamp made
  after a read is performed and before the clearing write is performed is
  cleared without ever being read, since the host sends the read and the
  write as two ring frames and they are never performed in one clk cycle.

Clearing at the ports
  No port shows the clk cycle in which a write is performed, so the outcome
  is stated at the ports: in a bit that a write clears, a clamp caused by a
  packet accepted at ``ev_in`` (a spike, or the tick that starts the sweep)
  or by a word taken at ``mir_rx`` after the write's acknowledge has left
  ``ring_out`` is always seen in a later read. For packets and words
  accepted before that, whether the write clears their clamp is free. Inside
  the core, a clamp in the same cycle as the write wins in a bit being
  cleared, so the bit stays set, while a read returns the clamps made before
  the cycle in which it is performed. A read and a write of ones offered to
  the ring at the same times, relative to both clocks and from the same
  state, are performed in the same ``clk`` cycle, and every clamp that the
  read does not show is still set after the write, in every bit.

Clearing writes around a clk reset
  A ring node performs a write again after a clk reset in two cases (see
  Clocks and resets): a write held from before ``rst_n`` fell, and one whose
  acknowledge was taken up to eight ``ring_clk`` cycles before the node saw
  the reset. Such a write must not clear clamps made after the reset, which
  has cleared SAT already. The node's timing bounds when it can be performed:
  a held write within four ``clk`` cycles after the internal reset ends; a
  repeated one only while the node still sees the clk domain in reset, which
  it sees up again 16 cycles after the internal reset ends plus at most two
  ``ring_clk`` cycles of synchronizer, after which the request takes one
  more ``ring_clk`` cycle and up to four ``clk`` cycles to be performed. That
  is at most 16 + 4 + 3 x 4.25 = 33 ``clk`` cycles after the internal reset
  ends, and 16 + 4 + 3 x 5 = 35 cycles in the 1 GHz grade (release 2.0),
  where the same 64-cycle window holds. A write to SAT performed in the first 64 ``clk`` cycles after the
  internal reset ends therefore leaves SAT unchanged, whatever its data,
  which covers both cases with a margin of about two. A new frame can also be
  performed inside that window; it is acknowledged as usual and leaves SAT
  unchanged, which the rule above allows, since every clamp then in SAT
  comes from a packet accepted before its acknowledge. After the window, SAT
  reads only clamps made after the reset.

  The window is counted in ``clk`` cycles and the bound mixes both clocks,
  so both are given in ns below. Release 3.0 has the 2.0 logic at the 1.x
  periods, which gives it the 1.x figures.

  .. list-table:: Repeated writes and the SAT window after a clk reset
     :header-rows: 1

     * - release
       - ``clk``
       - last repeated write, at most
       - window
     * - 1.1, 1.2
       - 1176 ps
       - 33 cycles (20 x 1176 ps + 3 x 5 ns = 38.5 ns)
       - 64 cycles, 75.3 ns
     * - 2.0
       - 1000 ps
       - 35 cycles (20 x 1000 ps + 3 x 5 ns = 35 ns)
       - 64 cycles, 64 ns
     * - 3.0
       - 1176 ps
       - 33 cycles (38.5 ns)
       - 64 cycles, 75.3 ns

  Edge case (release 1.2): a write-back that spans a clk reset, that is, a
  read before the reset and the write of its value performed after the
  window, clears the post-reset clamps in the bits that the earlier read
  returned as 1. Clamps in the bits that it returned as 0 are kept. The host
  that resets the clk domain reads SAT again before writing it back.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two items to one neuron, at any distance, local or received
     - both applied, in issue order (forwarding from the accumulate and
       state-write stages)
   * - state memory read and write to one address in one cycle
     - the read returns the old word; the forwarding above makes up for it
   * - a table write to a weight or state word and spikes that use it
     - spikes accepted before the write see the old word, spikes after it the
       new word
   * - a table read and accumulates to the same word
     - the read sees every accumulate accepted before it
   * - a received mirror word and a local item for one engine
     - the received word issues first; the local item waits a cycle
   * - a received mirror word and a table access to its engine
     - the word goes first; the access waits for a cycle without a word for
       that engine, for as long as the partner sends
   * - two partner-bound items in one cycle
     - the first in issue order goes; the other waits a cycle
   * - fan-out table access and the fan-out walk
     - the access goes first; the walk waits a cycle
   * - read response and outgoing spike at ``ev_out``
     - the response goes first
   * - several inputs for one router output
     - round robin; order free between inputs, kept within one input
   * - copies of one multicast packet
     - each goes when its output grants it; order between outputs free
   * - merge stages
     - round robin; order free between cores, kept within one core
   * - distributor centre register and a core's busy register
     - the copy waits for that core only; other cores get theirs at once
   * - a counted event and a write to its counter
     - the write clears the counter, and an event counted in the same cycle
       is lost. Releases 1.0 to 1.2 count an event in the cycle it happens.
       The 1 GHz grade (release 2.0) counts it one cycle later, so there an
       event in the cycle before the write is lost and one in the write's
       own cycle is counted. Release 3.0 counts as 2.0 does, one 1176 ps
       cycle after the event. Every later event is counted.
   * - a second table read before the first response has gone
     - dropped and counted in ``ERR_READ``
   * - a table-write half and a clk reset
     - the pending half is cleared; a half 1 after reset is dropped and counted
   * - a ring write and a clk reset
     - performed once after the reset ends
   * - a ring write and a ring reset
     - performed or not, order free; never with other data
   * - a write to SAT and a clamp (release 1.1; per bit in 1.2)
     - in a bit that the write clears (release 1.1: every bit), a clamp from
       a packet or mirror word accepted after the write's acknowledge is
       kept, earlier ones are kept or cleared, order free; in a bit whose
       data bit is 0 (release 1.2) every clamp is kept
   * - a read of SAT, a clamp, then the write-back of the read value
       (release 1.2)
     - the clamp is kept in every bit that the read returned as 0 (release
       1.1: cleared if the write is performed after it)
   * - a write to SAT in the same clk cycle as a clamp in a bit it clears
     - the clamp wins; the bit stays set
   * - a write to SAT performed within 64 clk cycles after a clk reset
       (release 1.1), such as one performed again after the reset
     - SAT unchanged, whatever the data (the reset has cleared it)
   * - a write-back of SAT spanning a clk reset, performed after the window
       (release 1.2)
     - clears post-reset clamps in the bits that the earlier read returned
       as 1; keeps the others

Six-engine derivative
---------------------

Release 3.0 is the release 2.0 function with N = 6 in every core of the
cluster, at a ``clk`` period of 1176 ps and a ``ring_clk`` period of 5 ns.
Every port of ``ncc_core`` and ``ncc_cluster`` keeps its name and width, the
register map keeps its addresses, and packet and mirror formats are
unchanged. The six engines show only in what the fields carry. ``STATUS``
and the counters have no field of an engine, and ``STATUS.idle`` waits for
all six.

.. list-table:: What the ports see with six engines
   :header-rows: 1

   * - item
     - four engines (1.x, 2.0)
     - six engines (3.0)
   * - engine tables (selects)
     - weight banks 4 to 7 and state memories 10 to 13, with 8, 9, 14 and
       15 absent (counted in ``ERR_OTHER``, read as 0)
     - weight banks 4 to 9 and state memories 10 to 15, none absent
   * - neurons
     - 0 to 255, every one with a fan-out directory entry
     - 0 to 383, of which 256 to 383 (engines 4 and 5) are readout only,
       since the fan-out directory keeps 256 entries
   * - local accumulates a cycle, types 0 and 1
     - up to 4
     - up to 4
   * - local accumulates a cycle, types 2 and 3
     - up to 4
     - up to 6
   * - engine mask of types 2 and 3
     - bits 4 and 5 ignored
     - every bit used
   * - engine field of items and mirror words
     - 4 to 7 ignored or discarded
     - 6 and 7 ignored or discarded
   * - ``SAT`` (from release 1.1)
     - ``[3:0]`` and ``[11:8]``
     - ``[5:0]`` and ``[13:8]``
   * - counters
     - event counted in its own cycle (1.x) or one cycle later (2.0)
     - one cycle later, as 2.0
   * - SAT window after a clk reset
     - 64 ``clk`` cycles
     - 64 ``clk`` cycles, 75.3 ns (Saturation flags)
   * - fire sweep
     - 64 neurons an engine, one a cycle, all engines at once
     - the same
