Release 1.1
===========

Release 1.1 adds the saturation flags (SAT at core address 0x0A) and spare
cells to release 1.0 by an ECO on its layouts (``runs/eco1.rst``). Its run
started from a clean checkout of commit ee83d17, in an empty build folder,
with an empty home folder::

    make signoff SIGNOFF_OPTIONS=--release
    make signoff-eco1 SIGNOFF_OPTIONS=--release
    make handoff

While ``make signoff`` ran its cluster step, the checkout was moved
forward to commit 6810fb6. Between the two commits only the hand-off's
scripts (``flow/handoff/handoff.mk`` and ``handoff.py``: the SDC head of an
ECO's layout, and risk reports of the build being handed off) and documents
changed, so no file that the sign-off steps read changed. The
checkout held no other change afterwards, and the bump list that the run
regenerated equals the committed one. The only untracked files were the
Python scripts' byte-code folders, which ``.gitignore`` now names.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (1.0): both levels from committed files, the
       sign-off command on each with the release bars, every own check
     - exit 0; ``ncc_core`` SIGNOFF PASS (29 checks), ``ncc_cluster``
       SIGNOFF PASS (30 checks), own checks pass
     - 28 min 47 s (core 8 min 19 s, cluster 19 min 23 s, own checks 1 min 5 s)
   * - ``make signoff-eco1``: 1.0 layouts (already built), the core ECO, the
       cluster's spares, both 1.1 configurations with the release bars,
       every own check on the 1.1 build
     - exit 0; ``ncc_core_eco1`` SIGNOFF PASS (30 checks, record
       included), ``ncc_cluster_eco1`` SIGNOFF PASS (31 checks, levels and
       record included), own checks on the 1.1 build pass
     - 38 min 9 s (core ECO 15 min 55 s, spares 1 min 1 s, core sign-off
       5 min 25 s, cluster sign-off 15 min 0 s, own checks 46 s)
   * - ``make handoff``: 1.0 views into ``build/handoff``, 1.1 views into
       ``build/handoff_1_1``
     - exit 0; 40 files and a manifest in each folder; the SDC checks
       pass at both levels in both, and the IR sum of 1.1 is 1.92% (VDD)
       and 1.90% (VSS) against 2.5%
     - 11 min 37 s

The figures of 1.0 equal those of the release 1.0 run (``runs/release.rst``)
to the last digit: setup +52.0 and +174.2 ps, hold +11.7 and +13.0 ps, IR
0.80% and 1.15%, 19,622 cells placed in the core. The 1.1 ECO stages gave
the same final DEF, byte for byte, as the integration build whose figures
``runs/eco1.rst`` gives.

Sign-off figures of 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ncc_core_eco1
     - ncc_cluster_eco1
   * - setup slack, worst of func and shift at SS, TT and FF
     - +11.6 ps, an estimate: weight bank 3's read data (1.0: +52.0)
     - +174.2 ps
   * - hold slack
     - +12.7 ps (1.0: +11.7); SRAM paths +21.6 ps (estimate)
     - +13.0 ps
   * - static IR drop VDD / VSS (limits 1.0% core, 1.5% cluster)
     - 0.80% / 0.75%
     - 1.13% / 1.15%
   * - power of the workload at TT, as sign-off sums it (estimate)
     - 54.31 mW
     - 438.4 mW
   * - frozen
     - pins, pin order, outline, placement, clock tree: 0 changes
     - netlist, placement, clock tree, M6, M7, V6, V7: 0 changes
   * - goals of the ECO
     - cells_added 762 (at most 900), nets_rerouted 2,387 (at most 2,800)
     - cells_added 225 (at most 225), nets_rerouted 25 (at most 25)
   * - placed cells
     - 20,384 (1.0: 19,622)
     - spine 16,489 with the spares (1.0: 16,264)
   * - equivalence and RTL
     - equiv with the 1.1 synthesized netlist and rtl with the patched RTL
       pass
     - pass, with the 1.1 core as a macro
   * - coverage, lines and branches; mutants
     - 99.7%, 99.5%; 29 of 30, 20 of 20
     - 98.7%, 97.7%; 29 of 30, 20 of 20

Own checks on the 1.1 build, from the same run: flat setup +10.8 ps at SS
(an estimate, on the same SRAM path) and hold +12.7 ps at FF; core to core +80.1 ps, spine to core +52.7 ps,
core to spine +37.2 ps at FF; every core port budget holds in all eight
contexts (least margin 6.5 ps, ``ring_out_ready`` input minimum in
``u_core_r0`` at FF, as in 1.0); taps within 1.4 ps, latest clock pin
568.3 ps and skew 31.6 ps at SS; hold cells 2.51% of the core and 2.52%
flat; SLVT 0%; 8 core and 70 cluster chains shift through; the four-state
runs of the patched RTL pass. The flat report equals the integration
build's line for line.

Targets
-------

The tables above leave out some of the plan's targets and the clock
figures at FF. Their 1.1 figures come from the release 2.0 run, from a
clean checkout with an empty build folder (``runs/release_2_0.rst``), which
built and signed off 1.1 at 510d6d3. Where this record gives a figure too,
the two runs agree. "Unchanged" means as in release 1.0
(``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - source
     - 1.1
   * - mesh ports 530 ps, ring ports 2.5 ns
     - budgets as locked
     - sign-off
     - met
   * - H-tree tap arrivals
     - within 15 ps
     - clock check
     - 1.4 ps (SS), 1.6 ps (FF)
   * - skew over the cluster
     - 100 ps
     - clock check
     - 31.6 ps (SS), 39.6 ps (FF)
   * - channels between cores
     - 10 um
     - cluster floorplan check
     - unchanged
   * - scan chains
     - 800 flops
     - scan shift simulation
     - core chains 3 to 5 hold 568 to 570 with the 15 new flops; all 70 shift
       through
   * - first accumulate after ``ev_in``
     - 10 cycles
     - core bench, mirror_credits
     - unchanged
   * - accumulates per engine and cycle
     - 0.975
     - workload runs
     - core 1.000, cluster 0.991
   * - cells as placed, fillers left out
     - the plan's sizes
     - release layouts, sign-off
     - core 20,384 (762 added, 243 of them spares); spine 225 added (200
       spares, 25 ties)

What was not run
----------------

The deck checks only the windows that sign-off draws, as in 1.0. Power and
IR rest on typical-only SRAM views. The ECO's equivalence rests on the
sign-off command's proof against the 1.1 synthesized netlist and its RTL
check against the patched RTL, whose note lists 4 of 13,459 compare points
(``u_fanin.u_conv_addr.base[6:9]``, unchanged since 1.0) that rest on
random runs.
