Release 3.0: the six-engine derivative, first full pass
=======================================================

Release 3.0 is the 2.0 function with six neuron engines in every core, at
850 MHz, in a core of 1.0's height and a wider outline. The plan's section
on the six-engine derivative gives the sizes and budgets, and the Interface
specification states what six engines change at the ports. This record
gives the first full pass from synthesis to sign-off at both levels. Every
figure names its build folder under ``build/6e`` of the integration build
and the commit it ran on. The release is not made: closure and the outline
goal follow once the outline below has joined the limits.

.. image:: ncc_core_6e_routed.png
   :width: 400

The picture is the routed six-engine core before the fillers (``make
picture-core-6e``), north up, pins on the left. The table column stands
beside the pin strip, and the three engine columns follow. The south row
takes each engine's state memory first and its weight bank second, so that
no bank stands over another. The cluster's picture is
``ncc_cluster_6e_routed.png``.

Sources and bench
-----------------

make copies ``rtl_1ghz`` and the 1.2 bench into ``build/6e/src`` and
applies ``derivative/engines_6.patch``, which sets the core's default
``NUM_ENGINES`` to 6. The cluster's cores take that default. The bench is
the locked one with the two 1.2 bench patches, at 1.176 ns, since the 1 GHz
bench patch only moves stimulus for the shorter period.

The design runs of both levels (``make design-core-6e``,
``design-cluster-6e``, commit 2d08929 with its sources in the working tree)
passed every item: lock, design, bench (16 items, all twelve runs), coverage
and mutants. The workload run printed ``FIGURE engines 6`` at both levels,
with 6.0 accumulates a cycle at the core and 5.948 at the cluster, 1.000
and 0.991 per engine and cycle against 0.975.

Bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coverage at the core leaves three lines unreached. One is the table port's
answer of data 0 to a read of an absent table
(``read_absent ? 32'd0 : ...``), which no select can reach with six
engines. The other two, a credit branch and a default case of the
scheduler, are the two lines that the 2.0 core's coverage list of its
release run leaves unreached as well.

.. list-table:: Mutants of the first pass (sign-off's draws)
   :header-rows: 1

   * - level
     - caught
     - equivalent
     - set aside
     - survived
     - hung
   * - ncc_core_6e
     - 49
     - 4
     - 1
     - 1
     - 0
   * - ncc_cluster_6e
     - 27
     - 4
     - 3
     - 2
     - 21

Sign-off's proof found the core's mutant of the absent-table compare
(``engine_number >= ENGINES`` stuck at 0) equivalent at the ports, as the
plan expected at six engines. Three survivors are left:

- The core's ``up_count == 15`` constant of the ring node, the survivor of
  every release, held by ``make survivor-tests`` (the ring node's up-delay
  test), whose node is the same file in 3.0.
- A reset-value bit of the cluster's ``u_sync_clk_up`` synchronizer, the
  cluster's survivor of every release, held by the proof in ``make
  survivor-tests`` on the same file.
- New in 3.0: engine 4's neuron update in one core (``in_valid`` inverted
  as the load condition of its second stage), which the cluster bench lets
  pass because it never reads a readout neuron's state back. ``make
  survivor-readout-update`` runs the core bench's neuron model run on the
  3.0 sources (passes), and its self-test runs it on a copy with the
  mutant in engine 4 of every core (fails with 20 errors,
  ``tests/cases/survivor_readout_update_load.patch``). Both are in CI.

First synthesis
---------------

.. list-table:: Synthesis at 850 MHz (``make synth-core-6e``, ``synth-cluster-6e``)
   :header-rows: 1

   * - figure
     - 2.0 core (1 GHz)
     - six-engine core
     - six-engine cluster, own cells
   * - cells (standard cells, SRAMs or cores apart)
     - 16,747 and 12 SRAMs
     - 20,929 and 16 SRAMs
     - 11,572 and 8 cores
   * - standard-cell area (synthesized area less SRAM outlines)
     - 2,431 um2
     - 3,002 um2
     -
   * - registers (sign-off's count)
     - not read
     - 4,919
     - not read
   * - worst slack, synthesis estimate
     - -88.2 ps at 1000 ps
     - -29.1 ps at 1176 ps
     - -131.1 ps (a router net of fan-out 69 unbuffered)

The plan's sizes were corrected from these counts: 20,929 cells against the
plan's 25,000 as placed, and the cluster's own 11,572 against 15,000. Both
stay far under the limits (58,000 and 30,000).

Core floorplan and trial
------------------------

The outline is 185.382 x 111.24 um (3,433 sites), from 1.35 times the
synthesized cells (2.0's ratio) and 7,384 um2 of SRAM at 56% of the rows.

.. list-table:: Core trials at SS (flow's own estimates)
   :header-rows: 1

   * - run
     - change
     - placed setup
     - global route overflow
     - latest clock pin at the trial tree
   * - 1
     - 2.0's floorplan script, engines three a row
     - -62.5 ps
     - 335 tracks on M2 and M4
     - 309.1 ps
   * - 1b
     - long wires buffered after global placement
     - +10.7 ps
     - not routed
     -
   * - 2
     - south row's pairs turned round, pin faces on two strap phases
     - +10.0 ps
     - 7 tracks on 7 edges
     - 303.4 ps

Run 1's worst placed path ran from ``g_engine[2].u_engine.acc_kind`` in the
third engine column to ``u_mirror_tx.tx_data[0]`` at the pin strip,
117 um away. Its wires were left unbuffered by placement: 489 ps of wire
delay, 385 ps of slew at an AO221 of the partner-bound word's multiplexer,
and a detour of 2.8 over the distance. The six-engine place stage therefore
runs the design repair after global placement, and the path then held
+65.2 ps.

Run 1's global route ended with 335 tracks of overflow, 825 at its 17th
iteration, on M2 and M4, all in the band at x 90 to 110 um and y 40 to
70 um. Both rows had a weight bank (42 um tall) at the same place, so the
band between them was 26.16 um at each engine column. The south row now
takes each engine's state memory (MY) first and its weight bank (R0)
second. A bank then stands over a 28 um state memory or a channel, and the
band is at least 40.2 um. Run 2's global route left 7 tracks of overflow,
each edge with free tracks beside it, and the router finished with no
violation.

The new places broke the power grid's rule that each M5 strap pair keep
0.5 um from every SRAM pin face: no offset cleared the sixteen faces at
free places. The two SRAMs flush with the east edge fix two phases of the
strap pitch, and every other SRAM now moves to the nearest site where its
pin face takes one of them. One offset then clears every face by
1.297 um, and the engine channels are 16.2 to 19.1 um wide. The narrow
SRAMs (8.36 um) take one strap pair on their supply bars where 2.0's took
two.

Clock tree
~~~~~~~~~~

The first pass gave the core 340 ps of the 595 ps from the cluster's pin,
from its tap to the latest flop or SRAM clock (review finding D-1); the
share is now what the cluster's latest tap leaves (Clock share check,
below). The tree builder
builds below the ``clk`` pin with the 2.0 settings. The latest clock pin is
read as the flat check reads it, as the late rising arrival at SS from the
``clk`` pin, over every register and SRAM clock pin.

.. list-table:: Core clock tree (rising edge, late, SS, ps from the tap)
   :header-rows: 1

   * - stage
     - latest pin
     - pin strip and tables
     - engine column 1
     - engine column 2
     - engine column 3
   * - run 1, trial tree on placement
     - 309.1
     -
     -
     -
     -
   * - run 2, trial tree on placement
     - 303.4
     -
     -
     -
     -
   * - run 2, routed and extracted
     - 301.6
     - 279.6 to 293.4
     - 279.5 to 301.6
     - 283.5 to 300.9
     - 286.8 to 300.7

The branches to the three engine columns end within 1 ps of each other,
and every SRAM clock gate stands within 2 um of its macro's clock pin, with
one leaf buffer between them. A larger root and tree buffer
(``BUFx16f``) and larger sink clusters (30) were tried on run 1's
placement and made the tree 3 to 19 ps later (the tool's estimate), so
the 2.0 settings stay.

Cluster floorplan
-----------------

The cluster is 403.218 x 471.96 um (``make floorplan-cluster-6e``): two
185.382 um cores, the 29.862 um spine and 1.0's margins. The bump list,
``signoff/ncc_cluster_6e_bumps.toml``, made by ``make bumps-cluster-6e``
from the power grid, has 143 bumps a rail, eleven columns by thirteen rows.
The H-tree script rebuilt the taps on the new outline by query: taps at
280.6 to 280.7 ps (spread 0.1 ps, the script's own measure). The spine took
its 27 spare sets after the H-tree, and the core its 36 at placement, the
farthest row point 16.1 um from a set.

The first cluster layout failed the cluster floorplan check: spine chain 0
ended on ``u_spine.u_regs.coord_value[11]``, which is written from the ring
node's crossing word. The core's stitch had always moved a flop that takes
no crossing to the end of each chain; the cluster's stitch checked only for
synchronizer stages. The six-engine cluster's stitch now ends each spine
chain as the core's does, and the check passes. The sign-off run already
started on the first layout was stopped and run again on the second.

.. list-table:: Cluster layout at SS and FF (flow's own figures, ps)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
   * - stitched placement
     - +114.6
     -
     -
   * - clock tree and repair
     - +70.4
     - +26.3
     - +10.0
   * - routed and extracted, final
     - +124.7
     - +48.7
     - +15.5

The path report of the final cluster (``make reports-cluster-6e``) gives
every mesh path 129.6 ps or more of setup slack at SS and every core port
budget 17.2 ps or more of margin in the worst of the eight cores
(``ev_out_ready`` of ``u_core_l0``, 582.8 ps against 600).

First full pass
---------------

Both configurations were run whole on the integration build, in every
mode at both corners (``make signoff-core-6e``, ``signoff-cluster-6e``).

- ncc_core_6e, on the files of 85b6b3f: 28 checks passed and only
  ``record`` failed, since ``runs/signoff.csv`` had no row for it.
- ncc_cluster_6e, on the second cluster layout at 0a5c476, with
  ``--record``: 28 checks passed and only ``levels`` failed, because the
  core's report of that moment said FAIL.
- ncc_core_6e again at a3b207f, with ``--record``, which wrote its row:
  ``SIGNOFF PASS ncc_core_6e: 28 passed``.

.. code-block:: text

   SIGNOFF PASS ncc_core_6e: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_accumulates_per_cycle=6 bench_engines=6 synth_cells=20929 die_area_um2=20622
     setup_slack_ns=0.12521 hold_slack_ns=0.013669 power_mw=36.279
   FAIL  levels       0 of 1 items passed, 0 s
           fail ncc_core: build/signoff/ncc_core_6e/report.json says FAIL
   SIGNOFF FAIL ncc_cluster_6e (not signed off): 28 passed; failed: levels
   figures: bench_accumulates_per_cycle=5.9477 bench_engines=6 synth_cells=11572 die_area_um2=1.903e+05
     setup_slack_ns=0.13073 hold_slack_ns=0.015305 power_mw=294.12

From committed files
~~~~~~~~~~~~~~~~~~~~

``make signoff-6e`` then ran on a clean checkout of ca80f12, with an empty
HOME and an empty build folder, and ended with exit 0 in 67 min 59 s:

.. code-block:: text

   == signoff-core-6e 04:01:29
   SIGNOFF PASS ncc_core_6e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-cluster-6e 04:14:21
   SIGNOFF PASS ncc_cluster_6e: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == own-checks-6e 04:54:37
   == signoff-6e 05:00:59: no step failed

Every layout of that run is byte for byte the integration build's (the
synthesized netlists and every DEF of both levels, the core's LEF), the bump
list it wrote equals the committed one, and every sign-off figure, the flat
timing and clock reports and the IR sum equal those below; only the
simulators' run times differ. Both configurations passed their record
check against ``runs/signoff.csv``.

.. list-table:: Sign-off figures of the first full pass
   :header-rows: 1

   * - figure
     - ncc_core_6e
     - ncc_cluster_6e
   * - setup at SS, func and shift
     - +125.2 ps; SRAM paths +149.3 ps (estimate)
     - +130.7 ps
   * - hold at SS and FF
     - +13.7 ps (FF); SRAM paths +23.3 ps (estimate)
     - +15.3 ps (FF)
   * - static IR drop, worse rail
     - 0.357% (limit 1.0%)
     - 0.603% (limit 1.5%)
   * - power (estimate, typical-only SRAM views)
     - 36.3 mW, 30.9 mW of it SRAM
     - 294.1 mW with the cores
   * - clock skew (sign-off's measure)
     - 24.0 ps
     - 35.2 ps
   * - cells as placed
     - 25,577
     - 16,478 of its own, 221,094 with the cores
   * - DRC
     - 0 (46 of 228 windows)
     - 0 (394 of 1,968 windows)
   * - accumulates a cycle, engines
     - 6.0, 6 (1.000 per engine)
     - 5.948, 6 (0.991 per engine)
   * - mutant score, control mutants (sign-off's figures)
     - 96.7%, 100%
     - 96.7%, 95.0%
   * - line and branch coverage
     - 99.7%, 99.2%
     - 99.0%, 98.0%


Own checks
~~~~~~~~~~

``make own-checks-6e`` on the integration build, after both sign-off runs,
first failed in two places, both faults of the checks' own set-up for six
engines: the four-state runs were given ``rtl_1ghz`` with the patch file in
the source list (fixed in eae3968, they now take the build copy), and the
flat clock check still expected the 96 SRAM clock pins of four engines
(fixed in ca80f12: ``CLUSTER_SRAMS``, 128 here, with a self-test that fails
a four-engine case held to 128). The run at ca80f12 then passed every
check:

.. list-table:: Own checks of the first full pass (integration build)
   :header-rows: 1

   * - check
     - result
     - limit
   * - flat timing, func and shift at SS and FF, both levels' sign-off parasitics
     - setup +119.9 ps (SS), hold +13.7 ps (FF)
     - 0 ps
   * - hold across the boundary, flat, FF
     - core to core +86.2 ps, spine to core +59.4 ps, core to spine +46.7 ps
     - 0 ps
   * - core port budgets in all eight contexts
     - every budget holds; least margins 9.5 ps (``ring_out_ready`` min,
       FF) and 15.2 ps (``ev_out_ready`` max, SS, ``u_core_l0``)
     - 1.0's budgets
   * - taps, latency, skew (flat, SS / FF)
     - taps within 6.6 / 5.1 ps, latest pin 582.1 / 358.7 ps, skew 40.4 /
       49.0 ps; the same over all 176 SRAM clock pins when run again at
       7334125 (the first pass read 128, ``runs/clock_pins.rst``)
     - 15 ps, 595 ps, 100 ps
   * - hold cells
     - core 2.89%, flat 2.85%
     - 8%, 10%
   * - SLVT
     - core 7.1%, cluster 0.2%
     - 28%
   * - IR sum, worse rail
     - 0.357% + 0.603% = 0.945% (VSS)
     - 2.5%
   * - utilization, outline, pins, SRAM places, chains (routed core)
     - 55.4% of the outline, 55.9% of the rows; pass
     - 56% within 2 points
   * - cluster floorplan: channels, pins, chains
     - channels 7.56 um; pass
     - 10 um
   * - scan shift of every chain
     - 8 core chains, 70 cluster chains pass
     - at most 800 flops
   * - four-state after reset
     - 7 core and 11 cluster control outputs known from cycle 10
     -
   * - latency, RTL and routed netlist
     - 8 cycles
     - 10
   * - SRAM clock gates, proof of each wrapper
     - equal to the ungated wrapper in every cycle (four wrappers)
     -

The latency bench drives engines 0 to 3 only, so it measures the engine
pipeline of those four; engines 4 and 5 share the pipeline's RTL. The
abstract keeps 1.0's 249 signal pins in place and order: the 2.0
comparison script, run by hand on the 6E LEF against 1.0's, found the
outline as the one difference.


Clock share check
~~~~~~~~~~~~~~~~~

The core flows of 1.x and 2.0 hold only the mean ``clk`` arrival at the
flops to a budget. A tree with a late tail passes that, and the first pass
held the six-engine core the same way against 340 ps, although its taps
arrived at up to 278.3 ps late at SS and so left the core only 316.7 ps: a
core could pass its own flow and sign-off and fail the flat check one
iteration later. The six-engine flow now has a check of its own
(``flow/core_6e/clock_share.tcl``), run on the trial tree and on the routed
core in one-corner sessions at SS. It reads the late rising ``clk`` arrival
from the core's ``clk`` pin at every register clock pin and at every SRAM
clock pin, 22 in all, since the register list holds only one of the two
clock pins of each state memory. The share is 595 ps less the taps' 278.3 ps,
taken as 278.5 ps, so 316.5 ps. Routing waits for the trial tree's check,
and the GDS and views for the routed core's. The flat clock check holds the
cluster's latest tap at SS to the same 278.5 ps (``CLUSTER_TAP_LATE``, read
from the core's flow settings), and its self-test fails a case held to
150 ps.

``make signoff-6e`` from a clean checkout of 440224f with an empty build
folder exited 0 in 31 min 15 s, with ``SIGNOFF PASS`` at both levels under
the limits of that commit (28 and 29 checks: the checkout had no locked
limits beside it, so ``lock`` had nothing to judge; run again with them,
``lock`` failed on the core's changed limits file). Both layouts gave the sign-off figures of the
first pass to the last digit. Once the die-area goal joined the limits
(Outline, below), the same target on a clean checkout of 3b3bfd8 rebuilt
both levels again in 31 min 9 s with the same figures: ``ncc_core_6e``
passed 28 checks and failed only the goal (``die_area_um2: 20622 (at most
20385)``), ``ncc_cluster_6e`` passed 29 and failed only ``levels`` on the
core's fail, and every own check passed, the clock share check and its
self-test among them.

.. list-table:: Latest clock pin against the core's share (late, SS, from the ``clk`` pin)
   :header-rows: 1

   * - session
     - mean at the flops
     - latest pin
     - share
   * - trial tree, placement-estimated wires
     - 280.4 ps
     - 315.4 ps, ``g_engine[5].u_engine.acc_forward[1]``
     - 316.5 ps
   * - routed core, extracted
     - 266.0 ps
     - 301.6 ps, ``g_engine[3].u_engine.u_update.s2_current[0]``
     - 316.5 ps
   * - flat, behind the latest tap (l1, 278.3 ps)
     -
     - 303.8 ps (582.1 ps from the cluster pin)
     - 316.5 ps (595 ps)
   * - self-test on the trial tree
     - 280.4 ps
     - 315.4 ps
     - 290 ps: fails on the latest pin, not on the mean

The trial tree reads 13.8 ps later than the routed core and keeps only
1.1 ps of the share, so a netlist that grows the tree can stop the flow
at the trial check where the routed core would still pass.

The flat clock check takes the SRAM clock pins from the macros as this
check does, all 176 of the cluster, both of each state memory
(``runs/clock_pins.rst``). On this layout the two clock pins of a state
memory see the clock within 0.6 ps of each other, the latest SRAM clock pin
is at 579.0 ps at SS, and the cluster's figures are those above.


Outline
-------

The routed core holds 3,923.2 um2 of cells, 108.8 um2 of taps (3,732) and
7,383.6 um2 of SRAM, 11,415.6 um2 in all. The first pass read 56% of the
rows and asked for 185.058 x 111.24 um (20,585.9 um2). The locked limits
count utilization on the die instead, as the four-engine core's
15,516 um2 is counted (56.0% of its die): 11,416 um2 over 0.56 is
20,385 um2, 3,393 sites of 1.0's height, 183.222 x 111.24 um, and the
core's die-area goal is now at most 20,385 um2. The first pass's outline,
185.382 x 111.24 um (20,621.9 um2, 3,433 sites), is 1.2% over that goal,
so ``ncc_core_6e`` fails it until the core is laid out 40 sites narrower;
the cluster then becomes about 398.90 x 471.96 um. The estimate from
synthesis was 1.35 times the synthesized cells, and the routed core held
1.34 times.

The RTL of release 3.0 is ``rtl_1ghz`` as frozen at d152a37 with
``derivative/engines_6.patch`` of 2d08929, and is declared frozen in the
commit named in the README.


CI
--

CI gained the 6E design runs of both levels, the six-engine core through
stitched placement with equivalence, early sign-off and the floorplan
check, and the survivor test with its self-test. A clean checkout of
1afbfe1 passed all 52 steps in 35 min 30 s with the machine to itself,
the four cluster design runs taking 13 to 23 minutes each for their
mutants. The cluster design runs now start first, and those of 1.1 and 1.2
left CI (``make signoff-eco1`` and ``signoff-eco2`` still run them): a
clean checkout of 690c12a passed all 50 steps in 20 min 24 s.

What failed and what was not run
--------------------------------

- The release is not made. The outline has joined the limits as a
  die-area goal of at most 20,385 um2, which the first pass's core
  (20,621.9 um2) fails; the core and cluster are laid out in the narrower
  outline at closure.
- The core's record check and the cluster's ``levels`` check failed on the
  first runs for want of a record row; the rows are in ``runs/signoff.csv``,
  and the run from committed files passes both.
- Power and IR rest on typical-only SRAM views and are estimates. The DRC
  deck ran on sampled windows (46 of 228 in the core, 394 of 1,968 in the
  cluster).
- The narrow SRAMs take one strap pair on their supply bars; the core's
  worst drop, 0.357%, sits at a state memory.
- The cluster bench never reads a readout neuron back, so sign-off's
  cluster run leaves engine 4's update mutant alive; the core bench's
  own run holds it.
- The latency bench exercises engines 0 to 3 only.
- Margins that closure should watch: the latest clock pin is 12.9 ps under
  595 ps, and the core's trial tree 1.1 ps under its share of 316.5 ps; ``ring_out_ready`` keeps 9.5 ps of hold budget at FF and
  ``ev_out_ready`` 15.2 ps of setup budget at SS; the taps spread by 6.6 ps
  at SS (1.8 ps in 2.0), the two northern rows 5 to 6 ps earlier than the
  two southern ones, which the H-tree's matched layout does not explain and
  which was not traced.
- Not run: a hand-off of 3.0 (``make handoff`` builds 1.x and 2.0 only), the
  release bars (``--release``), and a tree above the taps made faster,
  which the first pass did not need.

