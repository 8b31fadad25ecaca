ncc_cluster clock: gated-net slew and flat latency
==================================================

The first full pass left two clock misses at the cluster::

    fail slew: 84.1 ps at TT (at most 60) at 20 clock pins behind u_spine.u_router.g_output[*].u_arbiter
    flat check: cluster pin to the latest register 598.3 ps at SS against 595 (u_spine.u_regs.counter[7][13])

Gated-net slew
--------------

The 20 pins are the ``priority_mask`` registers of the four router output
arbiters, five behind each clock gate. The registers of each group lie
within about 3 x 2.5 um, but placement left each gate beside its enable
logic at a mesh port, 118 to 140 um away, so each gate drove one long
unbuffered net (sign-off extraction):

.. list-table::
   :header-rows: 1

   * - gate
     - net span
     - slew TT / SS
   * - clockgate$_399
     - 134.3 um
     - 84.1 / 99.9 ps
   * - clockgate$_363
     - 140.5 um
     - 78.2 / 92.6 ps
   * - clockgate$_375
     - 118.0 um
     - 75.5 / 89.8 ps
   * - clockgate$_387
     - 121.0 um
     - 73.5 / 88.2 ps

A table of all 399 gates (fanout, register box, worst slew) showed the same
shape, milder, on 11 gates of the east and west mesh outputs, whose
registers sit inside the mesh output fence and whose gates stood outside it
(26 to 30 ps at TT). Every other gated net was under 16 um.

The htree stage now moves every gate that stands more than 10 um from the
middle of its registers to that point (47 gates), into its registers' fence
where they share one, and reconnects its test enable to the ``scan_en`` net
that serves those registers. The cts stage writes ``clock_gates.rpt`` with
every gate's fanout, register box and slew.

Latency
-------

The latest pin was a spine register 23 ps above the spine's mean: the delay
chains ahead of the spine's leaves came in 32 ps steps of BUFx4, so a leaf
landed up to 16 ps from its target. The cores' own latest register was
already at 594.4 ps, so the tree above the taps had to get faster as well;
the slow edge at the end of the 226 um trunk made the root buffer take 62
to 73 ps, and every BUFx16f node added two stages.

* The half and row nodes of the H-tree are INVx11; the root stays BUFx16f,
  whose input loads the long trunk less, and the trunk cell inverts only
  where the node count needs it to keep the taps on the rising edge.
* Each leaf's chain mixes BUFx4 and BUFx6f. A first chain of one of each
  measures both in place, and up to three rounds measure again and pick the
  mix, towards the cores' mean latency, capped so that a leaf's latest
  register stays below the cores' latest. Leaves land within about 5 ps.
* A 0.16 um trunk read 50 ps faster in the flow's extraction but not in
  sign-off's, and a repeater on the trunk gained at most 2 ps at global
  route; neither was kept.

Results
-------

On the 144.99 um core's placement (``signoff --only clocks,slack,electrical``
and the flat check, commit 53496f9):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew at TT, the 20 arbiter pins
     - 84.1 ps
     - 11.6 ps
   * - worst clock slew at TT
     - 84.1 ps
     - 25.0 ps
   * - latest clock pin, SS (flat)
     - 598.3 ps
     - 581.8 ps
   * - tap spread SS / FF (flat)
     - 4.1 / 4.2 ps
     - 2.5 / 1.3 ps
   * - skew SS / FF (flat)
     - 51.9 / 39.4 ps
     - 33.0 / 38.3 ps
   * - hold at FF, core to core / spine to core (flat)
     - 85.0 / 43.3 ps
     - 84.3 / 48.8 ps

On the 139.48 um core the latest clock pin is inside a core (an SRAM clock
pin of a weight bank): 593.9 ps on the first rebuild and 588.3 ps after the
core's event inputs took their hold cells, with the taps at 267.8 to
276.8 ps (spread 8.9 ps). The margin to 595 ps is therefore small and rests
on the core's own insertion delay; it is held by the flat check of every
``make signoff``.

The spine's leaves are balanced at SS, and at FF they spread by some 60 ps.
Two budgets felt it: the distributor's data reached a core's ``ev_in_data``
pin 2.6 ps before that core's mean clock at FF (the core now takes event
inputs 20 ps before its mean edge), and sign-off found three mesh inputs
2.3 ps short of hold after repair to 10 ps (the cluster now repairs hold to
25 ps).
