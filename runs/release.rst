Release 1.0
===========

Release 1.0 is commit 4e69159. From a clean checkout of that commit, in an
empty build folder, we ran::

    make signoff SIGNOFF_OPTIONS=--release
    make handoff

``make signoff`` built both levels from committed files (synthesis, layout,
the H-tree rebuilt from the placed cluster, GDS, views, the bump list),
ran the sign-off command on each level with the release bars, under which
no item may be open and the recorded figures must hold, and then ran every
own check. ``signoff/pending`` is empty. The bump list that the run
regenerated equals the committed one, and the checkout held no other change
afterwards.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``ncc_core`` to GDS and views, ``signoff run --release``
     - SIGNOFF PASS, 29 checks (record included)
     - 11 min 50 s
   * - ``ncc_cluster`` to GDS, ``signoff run --release``
     - SIGNOFF PASS, 30 checks (levels and record included)
     - 18 min 27 s
   * - own checks (outline, flat timing, clocks, shares, scan shift,
       four-state)
     - all pass
     - 48 s
   * - ``make signoff`` in all
     - exit 0
     - 31 min 5 s
   * - ``make handoff``
     - exit 0, 29 views and reports and the manifest
     - 60 s

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ncc_core
     - ncc_cluster
   * - setup slack, worst of func and shift at SS, TT and FF
     - +52.0 ps (estimate: weight bank 3's read data)
     - +174.2 ps
   * - hold slack
     - +11.7 ps (SRAM paths +21.8 ps, estimate)
     - +13.0 ps
   * - static IR drop VDD / VSS (limits 1.0% core, 1.5% cluster)
     - 0.80% / 0.75%
     - 1.13% / 1.15%
   * - power of the workload at TT as sign-off sums it (estimate)
     - 54.3 mW
     - 438 mW
   * - of which logic / SRAM by views / SRAM by the specification's estimates
     - 4.4 / 38.2 / 11.7 mW
     - 3.9 mW of the spine and assembly, 434.3 mW of the eight cores
   * - power on the specification's basis (logic and SRAM estimates)
     - 16.1 mW
     - 132.7 mW
   * - clock slew at TT (limit 60 ps)
     - passes
     - 27.1 ps
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.0%, 97.9%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - clean in 36 of 168 windows
     - clean in 308 of 1,536 windows
   * - die area
     - 15,516 um2 (56% of the outline used)
     - 146,980 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, sign-off extraction
     - setup +51.1 ps (SS, estimate: an SRAM path), hold +12.7 ps (FF);
       core to core +80.1 ps,
       spine to core +52.6 ps, core to spine +37.1 ps at FF
   * - core port budgets in all eight contexts
     - every budget holds
   * - clocks, flat
     - taps within 1.4 ps (SS) and 1.6 ps (FF); latest flop or SRAM clock
       566.9 ps at SS against 595 ps; skew 30.2 ps (SS), 37.8 ps (FF)
   * - shares
     - hold cells 2.58% of the core, 2.59% flat; SLVT 0% at both levels
   * - finished core's floorplan targets
     - pass, utilization 55.8% of the outline by the check's own count
   * - scan shift
     - 8 core chains and 70 cluster chains shift through
   * - four-state runs
     - no control output unknown after reset, at either level

The IR sum over both levels is 1.92% (VDD) and 1.90% (VSS) against 2.5%.
Power and IR rest on typical-only SRAM views and are estimates. The
workload run of each level's bench (``test=workload``) gives the activity.
Sign-off adds the specification's SRAM estimates (1.2 mW per 256x64,
0.9 mW per 128x64, 0.8 mW per 256x32 and 64x64, 11.7 mW for a core's 12
SRAMs) to what the SRAM views already draw (38.2 mW: 4.7 mW for each 64x64
register file and 2.4 mW for each other SRAM), so 49.9 mW of the core's
54.3 mW is SRAM power, counted twice over in effect. The specification's
basis is the logic with the estimates: 4.4 + 11.7 = 16.1 mW a core and
8 x 16.1 + 3.9 = 132.7 mW the cluster. The IR drop above is judged at the
sum, 54.3 and 438 mW, and is therefore pessimistic against that basis.
Timing of paths through the SRAMs rests on their typical-only views under a
10% derate, so their slacks are estimates, and the worst setup paths of the
core and of the flat timing start at an SRAM (``runs/sram_paths.rst``).

The split comes from the release run's power reports (per-instance power of
``ncc_core`` and ``ncc_cluster``, the SRAM instances summed apart) and from
the estimates in the core's locked limits; the cluster's run counts each
core at the 54.29 mW of the core's own run.

Targets
-------

The tables above leave out some of the plan's targets. Their 1.0 figures
come from the release 2.0 run, from a clean checkout with an empty
build folder (``runs/release_2_0.rst``), which built and signed off 1.0 at
510d6d3. Where this record gives a figure too, the two runs agree.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - source
     - 1.0
   * - mesh ports 530 ps, ring ports 2.5 ns
     - budgets as locked
     - sign-off
     - met, port skew 13.2 ps at SS (limit 58.8)
   * - core outline
     - 56% utilization, at most 15,520 um2
     - sign-off goals
     - 139.48 x 111.24 um, 15,516 um2
   * - channels between cores
     - 10 um
     - cluster floorplan check
     - 7.56 um
   * - scan chains
     - 800 flops
     - scan shift simulation
     - core 7 x 562 to 564 and 1 x 101 (ring_clk); spine 5 x 746 to 749 and
       1 x 101 (ring_clk); all 70 shift through
   * - first accumulate after ``ev_in``
     - 10 cycles
     - core bench, mirror_credits
     - 8 cycles
   * - accumulates per engine and cycle
     - 0.975
     - workload runs
     - core 1.000, cluster 0.991 (four engines)
   * - cells as placed, fillers left out
     - the plan's sizes
     - release layouts, sign-off
     - core 19,622 and 3,105 taps; spine 16,264 and 4,697 taps; cluster
       202,777

What was not run
----------------

The deck checks only the windows that sign-off draws (36 of the core's 168
and 308 of the cluster's 1,536; further core draws with seeds 2 to 5 passed
on an earlier build of the same outline). No test silicon, package or
chip-level timing exists; the mesh and ring budgets stand for the
neighbouring clusters. The kit has one set of RC rules, so the SS, TT and
FF parasitics are one extraction.
