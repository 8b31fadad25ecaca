Known risks of the layout
=========================

The requirements name two risks: congestion at the weight and state memory
pins setting the core's critical paths, and hold between flops on different
H-tree branches. ``make handoff`` measures both with
``flow/handoff/risks.tcl`` in two sessions of the layout tool, the routed
core at SS with sign-off's extraction and the flat cluster at FF, into
``build/handoff/reports/risks``. The figures below are from the release run
(commit 4e69159, runs/release.rst).

Setup paths of the core
-----------------------

The core's worst setup paths at SS still run from a weight bank's read data
into the engine's state word, as in every routed core so far. 15 of the 20
worst start at an SRAM and none ends at one; the rest start at the neuron
group registers and end in the engine's update pipeline. The end points lie
3.7 to 14.1 um from the nearest pin face (median 8.1 um). The SRAM paths
are timed on the typical-only SRAM views under a 10% derate, so their
slacks, and the core's setup figure with them, are estimates
(``runs/sram_paths.rst``)::

      +51.1  g_engine[3].u_engine.u_bank.u_macro/rd_out[0] (weight bank 3)
             -> g_engine[3].u_engine.sw_word[43]$_DFFE_PP_/D, 8.3 um from the weight bank 3 face
      +54.3  u_regs.th_base[0][0]$_SDFFE_PP0P_/QN
             -> g_engine[3].u_engine.u_update.s2_th_leak[11]$_DFFE_PP_/D, 10.1 um from the weight bank 3 face

Routing at the SRAM pin faces
-----------------------------

The nets are routed again globally on a copy of the routed core with the
route stage's layers and adjustments. Usage is the share of a gcell's
tracks taken by wires and obstructions, in a window 5 um deep in front of
each pin face, against the core outside the SRAMs:

.. list-table:: Global-route usage (%)
   :header-rows: 1

   * - area
     - M2
     - M3
     - M4
     - M5
   * - core
     - 48.8
     - 57.4
     - 47.6
     - 57.9
   * - state memory 2 (west face)
     - 54.8
     - 83.7
     - 49.5
     - 83.6
   * - weight bank 0 (east face)
     - 40.4
     - 69.4
     - 33.7
     - 74.1
   * - weight bank 3 (east face)
     - 37.3
     - 68.7
     - 35.7
     - 72.6
   * - fan-in directory (east face)
     - 33.3
     - 43.1
     - 29.8
     - 45.1

The fullest window, in front of state memory 2, uses its vertical layers at
1.46 times the core's average, but no gcell inside any window is over
capacity (84 of 123,544 gcell layers are, all outside them), and detailed
routing ends with no violation. The 19.5 um engine channels of the narrower
outline are the place to watch if the core shrinks again.

Hold across the core boundary
-----------------------------

At FF the pairs with the least hold slack, with the clock path they share
and the pessimism removed on it:

.. list-table::
   :header-rows: 1

   * - pair
     - hold (ps)
     - common path to
     - pessimism removed (ps)
   * - mirror link l3 to r3 (and r3 to l3)
     - +80.1
     - htree_row_3
     - 28.1
   * - spine to core l1 (distributor)
     - +60.5
     - htree_root
     - 13.8
   * - core l0 to spine (merge)
     - +37.1
     - htree_row_0
     - 28.4

Mirror partners share the tree down to their row node, so only the branches
below it see 5% OCV. The distributor registers of row 1 hang on the spine's
root leaf and share only the tree above the root with their cores, which is
why that pair gets less pessimism back; it still has 60 ps. The merge's
registers share the row node with their core and hold 37 ps. No pair is
near zero, and every one is held by the flat check of each ``make
signoff``.

Release 1.1
-----------

The 1.1 hand-off measures the same risks on the 1.1 layouts
(``build/handoff_1_1/reports/risks``, integration build of the 1.1 ECO,
``runs/eco1.rst``). The core's worst setup path at SS now ends at a new SAT
flop: the weight bank's read data runs through the shared accumulate adder
into the overflow test of ``u_regs.sat_accumulate[3]`` with +10.8 ps, and
the sweep's clamp logic into ``u_regs.sat_sweep`` follows from +16.3 ps.
Among the 20 worst paths, 4 end at the SAT flops and 16 at the engines'
state words and update pipeline. The worst of those, into
``g_engine[3].u_engine.sw_word[24]`` at +45.4 ps, was not among 1.0's 20
worst (+51.1 ps and above), so the new loads on the shared adder slowed it;
the next ones stand within 1 ps of 1.0's. A
later change of the accumulate stage or of the weight bank's placement meets
the SAT paths first. The flat hold pairs at FF are those of 1.0 within 0.1 ps.

Release 1.2
-----------

Release 1.2 used eight of the core's 216 spares and none of the spine's
(spare maps ``ncc_core_1_2.spares`` and ``ncc_cluster_1_2.spares`` in the
1.2 hand-off, written by ``flow/eco2/spare_map.py`` from the 1.2 layouts).

.. list-table:: Spares left in each core after 1.2
   :header-rows: 1

   * - kind
     - free of 27
   * - INVx2, BUFx2, AOI21x1, DFFHQNx1
     - 27 each
   * - NOR2x1, OAI21x1
     - 26 each
   * - NAND2x1
     - 25
   * - AO22x1
     - 23

Sets 2, 6, 7, 8 and 17, in the middle of the core near the register file
and the engines' SAT logic, hold the used spares, and set 7 has five left.
The spine keeps all 200 of its spares in 25 sets. Two 1.1 scan link
buffers, ``eco1_scan_450`` and ``eco1_scan_454``, drive nothing and can
serve as two more BUFx2.

The change leaves three things nearer their limits. The clear net
``eco1_net3502`` now has the core's worst slew, 282.8 ps at SS against the
320 ps limit, since it now feeds seven spares in place of five SAT gate
pins. A further load on it wants a spare buffer first. The routing around sets 6 and 7 is
crowded: two neighbours that the 1.2 route released detour (28.7 to
117.2 um and 41.8 to 131.7 um), and a later fix there may need to release
more than the 1.2 bar allows. The setup path from the weight bank into
``u_regs.sat_accumulate[3]`` stays the core's worst at +11.2 ps by
sign-off (+11.6 ps in 1.1).

Build
-----

Every GDS merge follows the content of its inputs, as the layout stages
do. The 1.0 core and cluster, the 1.1 and 1.2 cores and clusters and the
1 GHz core and cluster each keep a stamp beside the GDS (``gds.sha256``).
It holds the sums of the DEF that is streamed, the LEF files and core GDS
that the merge reads, the merge script and the tool versions, and is
rewritten only when one of them changes. The GDS depends on the stamp
alone, so a checkout newer than its build folder no longer streams it
again. Before, the core merges and the 1.0 cluster merge went by file
dates. A new stream kept every layer but took new dates, so the hand-off's
copy of the earlier stream no longer equalled its source and the manifest
check stopped on it (seen in the release 1.2.1 run).

A build folder made before this change has no GDS stamps, so its first
make of each GDS streams it once more. The sign-off runs in that folder
recorded the earlier stream and must run again before its next hand-off.

We checked the core merge (``make gds-core``) on the working tree on top
of commit 74ec578. The integration build folder holds no 1.0 layouts, so
the 1.0 core from the build folder of the 2.0 release run (Release 2.0)
was copied to a scratch folder, whose stage checksums all matched the
working tree. Each make ran with the synthesis and layout commands
replaced by ``false``, so that a stage that was due would have stopped
it. None was.

.. list-table:: make gds-core on the copied 1.0 core
   :header-rows: 1

   * - before the make
     - GDS
   * - no stamp yet
     - merged (13.5 s), nothing else ran
   * - nothing changed
     - not merged
   * - ``touch`` of ``final.def`` and ``final.odb``
     - not merged, stamp unchanged
   * - a comment line appended to ``final.def``
     - merged again (10.2 s)

The first merge differed from the release run's stream only in the
library and cell dates, 178 of its 4,556,484 records. Note that
``make -n`` lists every stage behind a forced stamp as if it ran, because
a dry run takes each such stamp as rewritten. Here it listed synthesis and
all nine core stages before the merge although none was due, so it cannot
tell whether a GDS is up to date. The cluster merges and the 1.1, 1.2 and
1 GHz core merges were not run. Their stamps were seen only in
``make -n signoff-1ghz signoff-eco1 signoff-eco2 handoff``.

A target that works on a build made step by step can still miss a file
that only a hand-run target made there. The 2.0 release run from an empty
build folder found two such files in ``make signoff-1ghz`` (the 1 GHz
cluster's bump list and its reports folder, ``runs/release_2_0.rst``).
Each release run starts from an empty build folder for that reason.
