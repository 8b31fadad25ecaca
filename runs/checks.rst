Own checks beside sign-off
==========================

Sign-off judges each level on its own. A few targets only show when both
levels are timed together or when the netlists are simulated, so we keep
short checks of our own for them. Each one runs from make, fails on a
missing tool, file or report section, on a line it cannot read, a crash or
a time-out, and has a bad input under ``tests/cases`` on which it must fail.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - what it holds
   * - ``check-flat``
     - ``checks/flat_timing.tcl``, ``checks/flat_check.py timing``
     - setup and hold of the whole cluster with ncc_core in all eight places,
       hold across the core boundary, the core's port budgets in every
       context
   * - ``check-clocks``
     - ``checks/flat_timing.tcl``, ``checks/flat_check.py clocks``
     - tap arrivals within 15 ps, cluster pin to every flop and SRAM clock
       at most 595 ps, skew at most 100 ps; the SRAM clock pins are taken
       from the macros, both of each state memory, and every one must have
       a ``clk`` arrival (128 in the cluster, 176 with six engines)
   * - ``check-shares``
     - ``checks/shares.py``
     - hold buffers under 8% of the core's cell area and 10% flat, SLVT at
       most 28% of the cells of each level, and the floorplan checks of both
       levels (utilization of the routed core, channels, pin sides)
   * - ``scan-sim``
     - ``tb/scan``
     - every chain of both levels shifts a stream through in exactly its
       length
   * - ``xcheck``
     - ``tb/xcheck``
     - no valid, ready, credit or scan output of either level is unknown
       after reset
   * - ``survivor-tests``
     - ``checks/survivors.mk``
     - the mutants that the testbench lets pass: see below

``make own-checks`` runs the first five and ``make own-checks-selftest`` runs each
on its bad input. The selftests take a few seconds and need no layout; the
clock self-test's second-pin case is a small netlist that the session
script times (``tests/cases/clock_second_pin``, written by its
``make_core.py``).

Inputs
------

Each level is taken from the best data it has. Once sign-off has run, that
is its ``layout/final.v`` and its extraction at each corner. Before that it
is the flow's own routed netlist and extraction (``final.v``,
``final.spef``), and before routing the stitched netlist with parasitics
estimated from placement by ``checks/placed_parasitics.tcl``. A session
that holds a placed level says so in its report, and the flat check then
fails on ``flat_parasitics``, since the target asks for extracted
parasitics of both levels. The chain lengths come from the stitch's
``scan_chains.txt`` of each level, and the shares from ``final.def`` where
it exists, else ``stitch.def``.

Flat timing
-----------

The layout tool links the cluster netlist with ncc_core's netlist in all
eight instances from Liberty alone and reads the cluster's SPEF and each
core's with ``-path``. One session is run for each mode (func, shift) and
corner (SS, FF), with the cluster's constraints of that mode. Two groups of
the core's own constraints are added in every core instance, because the
cluster's constraints do not reach inside the cores: the ring node
crossings and the 10% derate of the typical-only SRAM views. Clocks are
propagated only when both levels have a tree, because before that clk
reaches some 1,600 register pins on one net in each core.

Setup and hold across the core boundary take the worst path into each
receiving endpoint through a core's signal pins, grouped by where it
starts. Mirror links (l_k to r_k and back) and the ring hops between cores
count as core to core, the distributor and every other spine register as
spine to core, and core outputs into spine registers as core to spine.

A port budget holds in a context when the flat timing at the core's pin is
no worse than the core's own constraints assumed. From the mean clock
arrival at that core's registers (of clk, or of ring_clk for the ring
ports), an input's latest arrival must be within its ``input_ns`` maximum
and its earliest at or after the minimum. For an output the far side's
setup requirement, period less setup uncertainty less the required time at
the pin, must be within the ``output_ns`` maximum, and its hold
requirement within the minimum. The budgets are read from the
``[[timing.port]]`` entries of the core's sign-off configuration, so the
check follows them when they change. Maximum figures are judged at SS, and
minimum figures at SS and FF.

Last run, both levels routed
----------------------------

The last run through make took ncc_core from sign-off's layout and its
extraction at SS and FF, and the cluster from the flow's routed netlist and
SPEF, since the cluster had not been through sign-off. Both levels had a
clock tree, so the clocks were propagated. All five checks took about 75 s.

.. list-table:: Whole design (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - 49.6
     - -4.9
     - -21.9
   * - func
     - FF
     - 380.0
     - -3.1
     - -33.4
   * - shift
     - SS
     - 240.2
     - -30.4
     - -96.6
   * - shift
     - FF
     - 729.0
     - -49.6
     - -542.7

No path across the core boundary misses. The functional hold misses are
cluster port paths, from ``mesh_n_in_data`` into the router's north input
buffer. The shift misses are inside the spine, from
``u_spine.u_ring_node.request`` into the first stage of its synchronizer,
which the shift mode times because both clocks run in phase there.

.. list-table:: Worst slack across the core boundary, func (ps)
   :header-rows: 1

   * - crossing
     - setup, SS
     - hold, SS
     - hold, FF
   * - core to core
     - 712.3
     - 182.6
     - 79.2
   * - spine to core
     - 180.1
     - 108.3
     - 46.8
   * - core to spine
     - 200.9
     - 86.8
     - 36.6

The eight mirror links hold 79.2 to 83.3 ps at FF (r3 to l3 the worst).

.. list-table:: Clock tree, flat (ps)
   :header-rows: 1

   * - corner
     - tap spread
     - latest sink
     - skew
   * - SS
     - 4.3 (limit 15)
     - 573.8 (limit 595)
     - 39.2 (limit 100)
   * - FF
     - 3.6
     - 339.5
     - 34.3

The taps arrive at 270.1 to 274.4 ps at SS, and the clock check passes.
Seven port budgets are still missed:

.. list-table:: Port budgets missed (ps, SS, worst of the eight contexts)
   :header-rows: 1

   * - port
     - budget
     - seen
     - where
   * - ``ev_in_ready`` out
     - 400
     - 722.9
     - u_core_r2
   * - ``ev_out_valid`` out
     - 200
     - 359.7
     - u_core_l1
   * - ``ev_in_valid`` in
     - 200
     - 276.7
     - u_core_r3
   * - ``ev_in_data`` in
     - 200
     - 211.0
     - u_core_r2
   * - ``ring_out_data``, ``ring_out_valid`` out
     - 2500
     - 2591.6
     - u_core_r0
   * - ``ring_out_ready`` in
     - 2500
     - 2597.2
     - u_core_r0

The spine's logic behind ``ev_in_ready`` and ``ev_out_valid`` is longer
than the plan's budgets, while the core still meets its own timing with
them. The ring ports of u_core_r0 meet the cluster's ring_out ports, whose
own 2.5 ns budget leaves nothing for the wire and buffers between the two.

Earlier runs
------------

The first runs through make had the core placed, with ideal clocks and
parasitics estimated from placement. With both levels placed, setup read
-889 ps without the cores' crossing exceptions and +9.9 ps with them, which
is why the script adds them. The next layout of the cluster was routed, and
the one after it again, so three runs decided something:

.. list-table:: Before and after (ps, SS unless marked)
   :header-rows: 1

   * - figure
     - placed core, routed cluster
     - both routed, first cluster route
     - both routed, last cluster route
   * - setup WNS
     - -292.6
     - -1503.8
     - 49.6
   * - hold WNS
     - 8.2
     - -1521.6
     - -4.9
   * - core to spine hold, FF
     - 46.9
     - -679.8
     - 36.6
   * - mirror links hold, FF
     - 46.6
     - 79.0
     - 79.2
   * - clock latency
     - no tree in the core
     - 2032.6
     - 573.8
   * - clock skew
     - no tree in the core
     - 1526.7
     - 39.2
   * - ``ev_in_ready`` out (400)
     - 1220.1
     - 1248.9
     - 722.9
   * - ``ev_out_valid`` out (200)
     - 1109.6
     - 1133.8
     - 359.7
   * - ``ev_in_valid`` in (200)
     - 202.5
     - 1698.3
     - 276.7

In the first cluster route the spine's registers on the H-tree root stood
behind a chain of 48 BUFx4 delay buffers (``htree_delay_root_*``), about
1.6 ns at SS, which balanced them to a core insertion delay that the routed
core does not have. They were clocked up to 1.5 ns after the earliest
registers, and most misses of that run followed from it:

.. code-block:: none

   func SS hold  core_to_spine  -1328.8  u_core_l1/u_inq.ready -> u_spine.u_distributor.core_valid[1]/D
   func SS setup spine_to_core  -1221.9  u_spine.u_router.u_port_local.ready -> u_core_l3/u_regs.g_counter[3].value[15]/D
   clock_latency: 2032.6 ps to u_spine.u_router.u_port_south.idle/CLK at SS, limit 595

The last cluster route clocks the spine with the cores, and the check
passes. The event budgets were missed by about 1 ns already with the placed
core and ideal clocks, and the last route brings them within 323 ps.

Shares
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ncc_core hold cells
     - 1,287 cells, 81.5 of 3,186.9 um2, 2.56%
     - 8%
   * - ncc_cluster hold cells of its own
     - 384 cells, 23.3 of 2,706.1 um2, 0.86%
     -
   * - flat hold cells
     - 10,680 cells, 675.5 of 28,201.7 um2, 2.40%
     - 10%
   * - SLVT, ncc_core
     - 0.0% of 19,780 cells
     - 28%
   * - SLVT, ncc_cluster
     - 0.0% of 14,849 cells
     - 28%
   * - ncc_core utilization
     - 54.5% (3,187 um2 of cells and 5,511 um2 of SRAM)
     - 56%, within 2 points

Both levels were the flow's ``final.def``. Hold cells are those named
``hold<N>`` by hold repair or built from the kit's HB delay cells, and
filler cells count in no area. The cluster's own share is shown for
information, the limits being on the core and on the flat total. We judge
utilization here, because the floorplan check counts filler cells as logic
and read 95.1% on the filled core. The floorplan checks of both levels are
called for the rest. The core's passes, and the cluster's fails on its
chain rule, so the shares check fails with it::

   FAIL  chain 1 ends on u_spine.u_regs.coord_value\[4\]$_DFFE_PP_, which takes a crossing from u_spine.u_ring_node.cross_data\[4\]$_DFFE_PP_

On the first cluster route the same check passed, with 8,340 hold cells at
the cluster level (20.8% of its own cell area) and 4.84% flat. On a placed
core the check ends UNDECIDED, which fails, because the hold share and the
utilization are judged on the routed core only.

Scan shift and four-state runs
------------------------------

The scan benches hold ``scan_en`` high, run clk and ring_clk together at
100 MHz and feed each chain a pseudo-random stream. A chain passes when
``scan_out`` repeats ``scan_in`` after exactly the listed number of shifts,
inverted once a flop, since every SDFH stage takes the previous QN. The
simulator runs the kit's cell models from an unknown state, so the output
is also unknown for one shift less than the length.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - lengths
     - result
   * - ncc_core, sign-off's ``final.v``
     - 8
     - 7 x 563 (clk), 96 (ring_clk)
     - 8 passed
   * - ncc_cluster ``final.v`` with ncc_core's
     - 70
     - spine 4 x 748 and 745, 96; cores 56 x 563, 8 x 96
     - 70 passed

The four-state benches start the RTL of each level from an unknown state,
assert both resets for 16 clk cycles, release them, and watch every valid,
ready, credit and scan output for 64 more cycles. Both levels pass. The
clk-side outputs are known from the third clk cycle of reset, ring_in_ready
from the sixth and ring_out_valid from the tenth, since the ring side waits
for two ring_clk edges.

Mutants that the bench lets pass
--------------------------------

Sign-off's mutation check runs the locked testbench on drawn mutants of the
RTL. Three kinds have survived it, in the runs of releases 1.0 to 1.2
(build of the release 1.2 run) and in the 2.0 runs with ``--record`` on the
integration build (bf2bdbc and af4769f). The testbench stays as it is, so
``make survivor-tests`` gives each of them a test or a proof of its own,
and ``make survivor-tests-selftest`` shows each failing on the mutant
itself or, for the proof, on copies that are not equal. Both run in CI,
about a minute each.

.. list-table::
   :header-rows: 1

   * - mutant (sign-off's wording, shortened)
     - where it survived
     - what now holds it
   * - ``ncc_ring_node.v:227``: bit 2 of the constant in
       ``up_count == 4'd15`` inverted, so the node sees the clk domain up
       after 12 cycles
     - core, 1.0 to 1.2 and 2.0
     - ``survivor-ring-node-up``: sixteen nodes on sixteen ``ring_clk``
       phases, four clk resets each, at 1.176 and 1.0 ns. ``in_ready`` must
       rise between 16 clk cycles plus one and plus two ``ring_clk``
       periods after ``rst_n`` rises, as the interface specification
       states ("Clearing writes around a clk reset"). The real node lands
       64 of 64 cases in that window on ``rtl`` and ``rtl_1ghz``; the mutant
       4 of 64 at 850 MHz and 13 of 64 at 1 GHz.
   * - ``ncc_sync_bit.v:16``: bit 1 of the reset value stuck at 1 in
       ``u_core_r2.u_ring_node.u_sync_clk_up``
     - cluster, 1.0 to 1.2 and 2.0
     - ``survivor-clk-up-proof``: the node with this synchronizer reset to
       ``2'b10`` is proved equal to the real one at every port in every
       cycle, both clocks free (161 partitions, 6 of them by reachability,
       on ``rtl`` and ``rtl_1ghz``). The mutant differs only in the first
       ``ring_clk`` cycle after a ring reset, when ``ack_taken`` is 1 and
       ``request`` and ``recent`` are 0, so ``clk_up`` is not read. No test
       can kill it. The proof fails, as it must, on a node whose
       acknowledge synchronizer resets to 0 and on one whose ``in_ready``
       is high in that first cycle.
   * - ``ncc_regfile_64x64.v:20``: ``re`` stuck at 1 in ``re | we``, the
       state memory's gate enable
     - core, 2.0
     - ``survivor-sram-gates``: each SRAM wrapper of ``rtl_1ghz`` takes
       2,000 cycles of random reads, writes and idle cycles, and each macro
       clock pin must rise exactly once in every cycle with an access and
       never otherwise. The mutant's ``rclk`` and ``wclk`` rise in 606 idle
       cycles.

Sign-off's own counts (29 of 30 in 1.2, 28 of 30 at the 2.0 core, 29 of
30 at each cluster) do not change, since these tests are not part of the
locked testbench. A scratch run of the same proof, not kept in make, also
found the node equal with ``ack_taken`` reset to 0, so a mutant drawn there
would survive too and could only be explained the same way.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - message
   * - ``check-flat-selftest``
     - ``flat_timing_bad``: sessions with a -12.4 ps mirror link (l1 to r1)
       at FF and an ``ev_in_ready`` that the spine needs at 211 ps
     - ``flat_core_to_core_hold: func FF worst -12.4 ps on 1 pairs``,
       ``port_budgets: ev_in_ready out max seen 930.5 ps against 400``
   * - ``check-clocks-selftest``
     - ``clock_skewed_tap``: the tap of u_core_l2 31 ps late; the same
       sessions against 128 SRAM clock pins, with one macro clock pin
       untimed, and with the taps held to 150 ps;
       ``clock_second_pin``: eight cores whose state memory takes its write
       clock behind more delay cells than its read clock, timed by
       ``checks/flat_timing.tcl`` itself (the check before 7334125 passed
       it)
     - ``clock_taps: tap arrivals spread 31.0 ps at SS, limit 15``;
       ``clock_sinks: 96 SRAM clock pins on the macros at SS, not 128``;
       ``clock_sinks: 96 SRAM clock pins timed on clk at SS, of 97 on the
       macros``; ``clock_tap_budget: tap of u_core_l2``;
       ``clock_latency: 618.2 ps to u_core_l0/u_state/wclk at SS, limit
       595``
   * - ``check-shares-selftest``
     - ``shares_hold_bad.def``: six HB cells and twenty SLVT buffers among
       forty inverters
     - ``ncc_core hold_share 8.45% of the core cell area, limit 8%``,
       ``slvt_share: SLVT share 30.3% of 66 cells``
   * - ``scan-sim-selftest``
     - ``scan_broken_link.v``: chain 2 of three flops skips its second
     - ``FAIL chain 2: 3 flops listed, scan_out follows scan_in after 2
       shifts``
   * - ``xcheck-selftest``
     - ``xcheck_unreset_core.v``: a core whose ev_out_valid register has
       no reset
     - ``FAIL ev_out_valid is x at clk cycle 16, after reset``

Not yet run
-----------

The cluster has not been through sign-off, so its flat figures rest on the
flow's own extraction, one SPEF for both corners, and the clock check's
pass is not yet one on sign-off's data. The chain lengths are
those of the stitch, and the scan run does not cover capture. The
four-state runs watch the ports only, with every input held idle.
