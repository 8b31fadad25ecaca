Release 2.0
===========

Release 2.0 is the 1 GHz speed grade of the 1.2 function, laid out anew in
the 850 MHz tile's outlines with its pins, bumps and abstracts
(``runs/speed_1ghz.rst``). Its release run started from a clean checkout
of commit 510d6d3, with the limits folder beside it, an empty home folder
and an empty build folder. Earlier builds on the machine lay in other
folders, which the run did not read. Every configuration ran its lock
check. The steps were::

    make signoff SIGNOFF_OPTIONS=--release
    make signoff-eco1 SIGNOFF_OPTIONS=--release
    make signoff-eco2 SIGNOFF_OPTIONS=--release
    make signoff-1ghz SIGNOFF_OPTIONS=--release
    make handoff

Sign-off runs never overlapped. To fit the run into a working session,
stages that no running sign-off read were made beside the sign-off runs,
in the same checkout and build folder and by the targets that the steps
call themselves: ``make gds-core-1ghz views-core-1ghz gds-cluster-1ghz``
from the start (8 min 13 s), ``make eco1 eco2`` once the 1.0 core was
signed off (53 min 13 s), and ``make handoff-build``, ``make handoff-eco1``
and ``make handoff-eco2`` after the step of their release (10 min 52 s,
13 min 8 s and 11 min 44 s). The steps then found those stages up to date
by their checksums and made none of them again.

The first two runs of ``make signoff-1ghz`` each failed one own check on
a file or folder that no step made (below). After each fix the checkout
was brought to the fixing commit and ``make signoff-1ghz`` ran again,
whole, on the same build folder. The last ran at 19ce45b, whose changes
after 510d6d3 are the two fixes, the own tests of the mutants that the
testbench lets pass (``runs/checks.rst``) and documents; no 1.x target
reads any of them. ``make handoff`` ran there too.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (1.0), at 510d6d3
     - exit 0; ``ncc_core`` SIGNOFF PASS (29 checks, lock and record
       included), ``ncc_cluster`` SIGNOFF PASS (30 checks), own checks pass
     - 58 min 43 s (core layout and sign-off 20 min 6 s, cluster layout
       and sign-off 36 min 53 s, own checks 1 min 43 s)
   * - ``make signoff-eco1`` (1.1), at 510d6d3
     - exit 0; ``ncc_core_eco1`` SIGNOFF PASS (30 checks),
       ``ncc_cluster_eco1`` SIGNOFF PASS (31 checks), own checks on the 1.1
       build pass
     - 48 min 24 s (the ECO's report scripts 53 s, the cluster's spares
       2 min 43 s, core sign-off 11 min 6 s, cluster sign-off 31 min 44 s,
       own checks 1 min 50 s)
   * - ``make signoff-eco2`` (1.2 with the 1.2.1 configuration), at 510d6d3
     - exit 0; ``ncc_core_eco2`` SIGNOFF PASS (30 checks),
       ``ncc_cluster_eco2`` SIGNOFF PASS (30 checks), own checks on the 1.2
       build pass
     - 44 min 5 s (earlier steps 1 min 50 s, the core's ECO and the cluster
       streamed 1 min 31 s, core sign-off 10 min 29 s, cluster sign-off
       28 min 37 s, own checks 1 min 38 s)
   * - ``make signoff-1ghz``, first, at 510d6d3
     - exit 2; ``ncc_core_1ghz`` SIGNOFF PASS (29 checks),
       ``ncc_cluster_1ghz`` SIGNOFF PASS (30 checks); own checks: every
       check passed but the cluster's abstract comparison, which stopped
       on "missing build/1ghz/ncc_cluster/bumps.toml"
     - 41 min 23 s (core sign-off 8 min 51 s, cluster sign-off 28 min
       12 s, own checks 4 min 13 s)
   * - ``make signoff-1ghz``, second, at d444054
     - exit 2; both configurations SIGNOFF PASS as before; own checks:
       every check passed but the cluster's abstract comparison, which
       stopped on "No such file or directory:
       'build/1ghz/ncc_cluster/reports/abstract.rpt'"
     - 58 min 9 s (core sign-off 20 min 7 s and cluster sign-off 32 min
       51 s, with a CI run sharing the machine for their first 35 minutes;
       own checks 5 min 1 s)
   * - ``make signoff-1ghz``, at 19ce45b
     - exit 0; ``ncc_core_1ghz`` SIGNOFF PASS (29 checks),
       ``ncc_cluster_1ghz`` SIGNOFF PASS (30 checks), every own check on
       the 2.0 build passes
     - 42 min 33 s (layouts and bump list up to date, 8 s; core sign-off
       9 min 49 s, cluster sign-off 27 min 59 s, own checks 4 min 37 s)
   * - ``make handoff``, at 19ce45b
     - exit 0; the 1.x hand-offs up to date (40, 40 and 44 files and a
       manifest each); ``build/handoff_2_0`` with 44 files and a manifest,
       every sign-off run it names says PASS
     - 10 min 24 s

Both failures were faults of the build, not of the layouts. The abstract
comparison of the 2.0 cluster reads the bump list of the cluster's bump
stage (``bumps-cluster-1ghz``) and writes its report into the cluster's
reports folder, and on the integration build both had been made by other
targets run by hand. ``make signoff-1ghz`` now makes the bump list after
the cluster's GDS (44d51a3), and the comparison makes its folder
(19ce45b). A release from an empty build folder was the first run to see
either.

A ``make handoff`` started after the first ``make signoff-1ghz``, and
another after the second, were stopped before they ended, since the next
sign-off run would empty the folders that they read; ``build/handoff_2_0``
was removed before the last one. The 1.x hand-offs had been made beside
the sign-off runs as above, and the last ``make handoff`` found them up to
date.

The 1.x figures equal those of the release 1.2 run (``runs/release_1_2.rst``)
and its 1.2.1 rerun, and each 1.x configuration's record check passed
against ``runs/signoff.csv``. The 2.0 figures equal those of the runs on
the integration build (``runs/speed_1ghz.rst``), and the record checks of
both 1 GHz configurations passed against their rows.

Sign-off figures of 2.0
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ncc_core_1ghz``
     - ``ncc_cluster_1ghz``
   * - verdict under the release bars
     - SIGNOFF PASS, 29 checks (lock and record included; not applicable:
       frozen, antenna, rebuilt, levels, faults)
     - SIGNOFF PASS, 30 checks (lock, levels and record included; not
       applicable: frozen, antenna, rebuilt, faults)
   * - setup at SS, hold at SS and FF (clk 1000 ps)
     - +33.1 ps, +14.7 ps; SRAM paths +84.6 ps and +22.7 ps (estimates)
     - +56.6 ps, +12.0 ps
   * - clock skew, latency at SS, slew at TT
     - 24.1 ps, 262.6 ps, 39.9 ps
     - 24.1 ps, 522.8 ps, 24.4 ps
   * - power of the workload at TT (estimates, typical-only SRAM views)
     - 33.1 mW, of it 27.8 mW in SRAM views
     - 269.5 mW
   * - static IR drop (estimates; limits 1.0% core, 1.5% cluster)
     - 0.44% VDD
     - 0.69% VDD, 0.70% VSS
   * - coverage, lines and branches; mutants, all and control
     - 99.7%, 99.5%; 28 of 30, 20 of 20
     - 99.0%, 98.2%; 29 of 30, 20 of 20
   * - DRC (deck on sampled windows), LVS
     - 0, pass
     - 0, pass

The surviving mutants are those of the integration build's runs, held by
the own tests and the proof of ``make survivor-tests`` (``runs/checks.rst``,
"Mutants that the bench lets pass"), which CI runs.

Own checks on the 2.0 build
---------------------------

``make own-checks-1ghz`` gave the figures of the integration build
(``runs/speed_1ghz.rst``, Own checks): flat setup +46.2 ps at SS and hold
+12.0 ps at FF; hold core to core +82.7 ps, spine to core +49.2 ps and
core to spine +46.5 ps at FF; every port budget of the 1 GHz core SDC
holds in all eight places (least margin 5.1 ps); tap spread 1.8 ps,
latest clock pin 578.3 ps and skew 26.9 ps at SS (1.5, 352.9 and 40.8 ps
at FF); hold cells 3.25% of the core and 3.18% flat; SLVT 8.7% and 3.8%;
8 core and 70 cluster chains shift through; the four-state runs pass; the
latency check reads 8 cycles on the RTL and on the routed netlist; the
four SRAM gating proofs pass; the core's abstract has 0 differences from
1.0 in outline and 249 signal pins, and the cluster's abstract 0
differences in 695 pins and 3,708 bump points; the cluster's floorplan
check passes; the IR sum is 1.13% on VDD and 1.11% on VSS against 2.5%
(below).

Hand-off
--------

``build/handoff_2_0`` holds the GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF and standalone SDCs of both levels, the spare maps, the IR
and power reports with their basis, and the integration notes of the
1 GHz grade. Its checks passed in the run: the abstract against 1.0, both
standalone SDCs against sign-off, timing, clocks, IR drop and power. From
``build/handoff_2_0/reports/ir.rpt``::

    rail  level         drop %  limit %     mV sign-off  worst at
    VDD   ncc_core       0.438     1.00   3.06     pass  g_engine[3].u_engine.u_state.u_macro (135.302, 14.46)
    VDD   ncc_cluster    0.687     1.50   4.81     pass  u_core_r0 (241.041, 57.78)
    VDD   both           1.125     2.50
    VSS   ncc_core       0.414     1.00   2.90     pass  g_engine[3].u_engine.u_state.u_macro (135.302, 14.46)
    VSS   ncc_cluster    0.699     1.50   4.89     pass  u_core_r3 (240.849, 414.18)
    VSS   both           1.113     2.50

From the run's log (``make signoff-1ghz`` at 19ce45b)::

    SIGNOFF PASS ncc_core_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ncc_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    abstract: outline and 249 signal pins compared, 0 differences; 2 supply pins not compared
    abstract: 695 pins and 3708 bump points compared, 0 differences
    == signoff-1ghz 01:03:22: no step failed

What was not run
----------------

- The 1.x steps ran at 510d6d3 and not again at 19ce45b. The later
  commits add the bump step to ``make signoff-1ghz``, the report folder of
  the cluster's abstract comparison, the mutant tests (CI only), an
  include of them in the Makefile and documents; no 1.x target reads any
  of them.
- The deck checks only the windows that sign-off draws, as in 1.x; the
  router's own check covers each whole layout.
- Power and IR rest on typical-only SRAM views and are estimates. The SS,
  TT and FF parasitics of each level come from one extraction.
- No chip-level timing exists; the mesh and ring budgets stand for the
  neighbouring clusters.
