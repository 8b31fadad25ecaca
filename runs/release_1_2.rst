Release 1.2
===========

Release 1.2 makes SAT write one to clear, as a metal-only ECO on the 1.1
core from its spare cells (``runs/eco2.rst``). Its run started from a clean
checkout of commit 9ce9ca0, in an empty build folder, with an empty home
folder, on a machine with no earlier build::

    make signoff SIGNOFF_OPTIONS=--release
    make signoff-eco1 SIGNOFF_OPTIONS=--release
    make signoff-eco2 SIGNOFF_OPTIONS=--release
    make handoff

All four steps ran at 9ce9ca0, one after the other. The CI run
(``.ci/run``) of the same commit shared the machine for the first 15
minutes of ``make signoff``. The checkout held no change of its own
afterwards. The ``ncc_core`` run of ``make signoff`` found no limits folder
beside the checkout, so its lock check was not applicable; the folder was
put in place before the cluster's run, and ``signoff lock`` in the checkout
then passed (0 of 2 locked files missing or changed). Every later
configuration ran its lock check.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (1.0): both levels from committed files, the
       sign-off command on each with the release bars, every own check
     - exit 0; ``ncc_core`` SIGNOFF PASS (28 checks, lock not applicable as
       above), ``ncc_cluster`` SIGNOFF PASS (30 checks), own checks pass
     - 58 min 49 s (core layout and sign-off 25 min 15 s, cluster layout
       and sign-off 31 min 30 s, own checks 2 min 4 s)
   * - ``make signoff-eco1`` (1.1): the core ECO, the cluster's spares,
       both 1.1 configurations with the release bars, every own check on
       the 1.1 build
     - exit 0; ``ncc_core_eco1`` SIGNOFF PASS (30 checks),
       ``ncc_cluster_eco1`` SIGNOFF PASS (31 checks), own checks on the 1.1
       build pass
     - 81 min 43 s (core ECO 35 min 49 s, spares 2 min 30 s, core sign-off
       10 min 45 s, cluster sign-off 30 min 52 s, own checks 1 min 39 s)
   * - ``make signoff-eco2`` (1.2): the core's metal-only ECO, the cluster
       streamed with it, both 1.2 configurations with the release bars,
       every own check on the 1.2 build
     - exit 2, as expected from the open tool rows: ``ncc_core_eco2``
       SIGNOFF PASS (30 checks, frozen, goals and record included);
       ``ncc_cluster_eco2`` SIGNOFF FAIL under the release bars, with 29
       checks passed (levels and record included) and only ``frozen`` and
       the goals ``cells_added`` and ``nets_rerouted`` failed, the items of
       the ``tool:`` rows in ``signoff/pending``; own checks on the 1.2
       build pass
     - 51 min 22 s (1.0 and 1.1 steps, nothing to redo, 1 min 34 s; core
       ECO 6 min 28 s; cluster streamed 1 min 1 s; core sign-off 10 min 7
       s; cluster sign-off 30 min 37 s; own checks 1 min 35 s)
   * - ``make handoff``: 1.0, 1.1 and 1.2 views into ``build/handoff``,
       ``build/handoff_1_1`` and ``build/handoff_1_2``
     - exit 0; 40 files and a manifest in ``build/handoff`` and in
       ``build/handoff_1_1``, 44 files and a manifest in
       ``build/handoff_1_2`` (the 1.2 views, the spare maps of both levels
       and the two mask lists); the standalone SDC checks pass at both
       levels in all three; the IR sum of 1.2 is 1.92% (VDD) and 1.90%
       (VSS) against 2.5%; the 1.2 manifest names the cluster's sign-off
       run with its verdict, FAIL, as above
     - 32 min 33 s

The figures of 1.0 and 1.1 equal those of the release 1.1 run
(``runs/release_1_1.rst``) to the last digit given there: setup +52.0 and
+174.2 ps, hold +11.7 and +13.0 ps at 1.0; +11.6 and +174.2 ps, +12.7 and
+13.0 ps at 1.1; the 1.1 ECO again reports 762 cells added, 1,783 nets with
other wiring and 653 new nets. The 1.2 core's figures equal those that
``runs/eco2.rst`` gives from the integration build, and its record check
passed against the rows of ``runs/signoff.csv``.

Sign-off figures of 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ncc_core_eco2
     - ncc_cluster_eco2
   * - verdict under the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: 29 checks passed; frozen and two goals have no
       result (tool rows)
   * - setup slack, worst of func and shift at SS, TT and FF
     - +11.2 ps, an estimate: weight bank 3's read data (1.1: +11.6)
     - +174.2 ps
   * - hold slack
     - +12.7 ps; SRAM paths +21.7 ps (estimate)
     - +13.0 ps
   * - static IR drop VDD / VSS (limits 1.0% core, 1.5% cluster;
       estimates)
     - 0.80% / 0.75%
     - 1.13% / 1.15%
   * - clock slew at TT (limit 60 ps)
     - 33.6 ps
     - 27.1 ps
   * - power of the workload at TT, as sign-off sums it (estimate)
     - 54.31 mW
     - 438.4 mW
   * - frozen
     - pins, pin order, outline, placement, clock tree, base layers: 0
       changes
     - stopped: "frozen.start is the final layout itself"
   * - goals of the ECO
     - cells_added, cells_removed, cells_resized, cells_moved 0 (at most
       0); nets_rerouted 31 (at most 53)
     - no figures (tool rows)
   * - equivalence and RTL
     - equiv with the 1.2 synthesized netlist (4,078 of 4,078 registers)
       and rtl with the 1.2 sources pass
     - pass, with the 1.2 core as a macro
   * - DRC (deck on sampled windows), LVS
     - 0 in 36 of 168 windows, pass
     - 0 in 308 of 1,536 windows, pass
   * - coverage, lines and branches; mutants (1.2 sources)
     - 99.7%, 99.5%; 29 of 30, 20 of 20
     - 99.0%, 98.1%; 29 of 30, 20 of 20

Own checks on the 1.2 build
---------------------------

Flat setup +10.5 ps at SS (an estimate, on the same SRAM path) and hold
+12.7 ps at FF; core to core +80.1 ps,
spine to core +52.7 ps, core to spine +37.2 ps at FF; every core port
budget holds in all eight contexts (least margin 6.5 ps,
``ring_out_ready`` input minimum in ``u_core_r0`` at FF, as in 1.0 and
1.1); taps within 1.4 ps, latest clock pin 568.2 ps and skew 31.5 ps at SS
(1.6, 347.3 and 39.6 ps at FF); hold cells 2.51% of the core and 2.52%
flat; SLVT 0%; the core's floorplan check passes on the 1.2 DEF; 8 core and
70 cluster chains shift through; the four-state runs of the 1.2 sources
pass at both levels. The own checks of 1.0 and 1.1 in the same run gave
the figures that ``runs/release_1_1.rst`` gives.

What was not run
----------------

- ``ncc_cluster_eco2`` is not signed off in this run: the frozen
  comparison with 1.1 and the goals ``cells_added`` and ``nets_rerouted``
  have no result from the sign-off command, which stops with "frozen.start
  is the final layout itself" on a final DEF equal to its start. The 1.2
  cluster's DEF equals 1.1's by design, so the comparison could show
  nothing. Release 1.2.1 (below) removes it from the configuration.
- The deck checks only the windows that sign-off draws, as in 1.0 and 1.1;
  the router's own check covers the whole 1.2 core.
- Power and IR rest on typical-only SRAM views and are estimates.

Excerpts
--------

From the run's log (``make signoff-eco2`` and ``make handoff``)::

    SIGNOFF PASS ncc_core_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ERROR frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        1 of 3 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
            error nets_rerouted: this run measured no figure nets_rerouted; ...
    SIGNOFF FAIL ncc_cluster_eco2 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

    build/eco2/maps/ncc_core_1_2.spares: sets 27 (5 with a used spare), spares 216: 208 free, 8 used
    build/eco2/maps/ncc_cluster_1_2.spares: sets 25 (0 with a used spare), spares 200: 200 free, 0 used
    ncc_core:    layers compared 31, differing 8 (8 metal/via, 0 base)
    ncc_cluster: layers compared 46, differing 8 (8 metal/via, 0 base)
    masks a re-spin needs: V1 M2 V2 M3 V3 M4 V4 M5

From ``build/handoff_1_2/reports/ir.rpt``::

    rail  level         drop %  limit %     mV sign-off  worst at
    VDD   ncc_core       0.796     1.00   5.57     pass  g_engine[3].u_engine.u_state.u_macro (135.302, 14.46)
    VDD   ncc_cluster    1.127     1.50   7.89     pass  u_core_r0 (241.041, 57.78)
    VDD   both           1.923     2.50
    VSS   ncc_core       0.752     1.00   5.26     pass  g_engine[3].u_engine.u_state.u_macro (135.302, 14.46)
    VSS   ncc_cluster    1.147     1.50   8.03     pass  u_core_r3 (240.849, 414.18)
    VSS   both           1.899     2.50

Release 1.2.1
-------------

Release 1.2.1 changes only the 1.2 cluster's sign-off configuration
(design review R5-1). The 1.2 cluster has no ECO of its own layout, so
``signoff/ncc_cluster_eco2.toml`` has no frozen table and no ECO goals; the
flow's byte comparison with 1.1 (``eco2-cluster``) and the mask list show
the layout unchanged and the core's change confined to metal and vias. The
three ``tool:`` rows that listed the refused comparison are gone, and
``signoff/pending`` is empty. No layout, view or source changed.

The run was made from a clean checkout of commit 475e22d with the limits
folder beside it (``signoff lock``: 0 of 17 locked files missing or
changed), an empty home folder, and the build folder of the release 1.2 run
above, which the release 1.2 run had made from a clean checkout of 9ce9ca0
on this machine. Every stage whose inputs' content had not changed was
taken as it was, and every sign-off run and own check ran again::

    make signoff-eco2 SIGNOFF_OPTIONS=--release

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - 1.0 and 1.1 steps, the core's ECO and the cluster streamed
     - no layout stage to redo; the ECOs' report scripts (cones, cell and
       net comparisons) ran again and gave the figures of release 1.2
     - 2 min 13 s
   * - ``ncc_core_eco2`` sign-off, release bars
     - SIGNOFF PASS, 30 checks (lock included; not applicable: antenna,
       rebuilt, levels, faults)
     - 10 min 27 s
   * - ``ncc_cluster_eco2`` sign-off, release bars
     - SIGNOFF PASS, 30 checks (levels and record included; not applicable:
       frozen, antenna, rebuilt, faults)
     - 33 min 11 s
   * - own checks on the 1.2 build
     - flat timing, clocks, shares, scan shift (8 and 70 chains) and
       four-state runs pass
     - 1 min 34 s
   * - whole step
     - exit 0
     - 47 min 25 s

The figures equal release 1.2's: at the core setup +11.2 ps (estimate, an
SRAM path) and hold +12.7 ps, 54.3 mW; at the cluster setup +174.2 ps and hold +13.0 ps,
438.4 mW (estimates, typical-only SRAM views); flat setup +10.5 ps at SS
(estimate, an SRAM path) and hold +12.7 ps at FF, core to core +80.1 ps, spine to core +52.7 ps and
core to spine +37.2 ps at FF; taps within 1.4 ps, latest clock pin
568.2 ps, skew 31.5 ps at SS; hold cells 2.51% and 2.52%, SLVT 0%.

Two earlier attempts did not count. The first, from a clean checkout of
6b0e799 on the same build folder, gave SIGNOFF PASS at both levels, but
the own checks read no layout: the roots that they run from held absolute
links made by the release 1.2 run's checkout in another folder. The roots'
links are now relative and made on every run (475e22d), and a rerun of the
own checks alone passed before the run above. The second asked for
``--record`` under the release bars, which the sign-off command refuses
("CI and releases compare figures with the record; write it in a run of
your own"). The record run of the cluster was therefore made on its own,
after the release run, on the same checkout and build.

After the release run, on the same checkout and build folder:

- ``signoff run signoff/ncc_cluster_eco2.toml --record`` gave SIGNOFF PASS
  with 29 checks (record not applicable, since it writes the rows) in
  48 min 39 s, with CI sharing the machine. Its figures equal the rows of
  ``runs/signoff.csv`` to the digits kept, so the file did not change.
- ``make handoff-eco2`` first failed its manifest check: "build/handoff_1_2/ncc_core/ncc_core.gds
  differs from build/eco2/root/ncc_core/final.gds, which it is a copy of".
  The GDS merges of the build go by file dates, so the fresh checkout's
  newer scripts had streamed the 1.2 core's GDS again (the same layers,
  with a new date in the file's header), and the hand-off's copy, made in
  the release 1.2 run, was older. The hand-off takes the layouts as they
  are (``-o``), so it did not copy them again. With ``build/handoff_1_2``
  removed, ``make handoff-eco2`` passed in 11 min 4 s: 44 files and a
  manifest, whose cluster entries now name the cluster's run above with
  its verdict, PASS. A release from an empty build folder does not meet
  this, but the GDS rules going by date is a weakness of the build, listed
  in ``runs/known_risks.rst``.
