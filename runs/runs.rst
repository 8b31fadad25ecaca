Runs
====

One row for each run that decided something, newest last within a level.
Slacks are the worst over the stage's corners and modes, in ps, on the
stage's own estimate (placement wires, global routes or extracted wires;
"sign-off" rows are the sign-off command's own extraction). Area is the
standard-cell area without SRAMs and fillers, in um2. The record of each run
is in the file named in the last column. A slack whose worst path starts or
ends at an SRAM rests on the typical-only SRAM views and is an estimate: the
1.x core's and flat setup figures are, as ``runs/sram_paths.rst`` lists.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - ncc_core
     - 50f9533
     - synthesis, NUM_ENGINES 3 to 6
     - -52 to -207 (unrepaired)
     - 
     - 
     - 
     - 
     - 2,137 to 3,052
     - ncc_core_engines.rst
   * - ncc_core
     - 4ee1e1b
     - stitched placement, 165 x 110 um
     - +65.6
     - 0
     - 
     - 0 (trial)
     - 
     - 2,940
     - ncc_core_place.rst
   * - ncc_core
     - 64492ab
     - stitched placement, 145 x 110 um
     - +26.5
     - 0
     - 
     - 0 (trial)
     - 
     - 3,002
     - ncc_core_place.rst
   * - ncc_core
     - 93a01cb
     - routed, first full sign-off (FAIL: shift hold, slew, port buffer)
     - +32.3
     - 0
     - -11.5 (shift, FF)
     - 0
     - 8 markers
     - 3,211
     - ncc_core_route.rst
   * - ncc_core
     - 1fb2410
     - routed on the final port budgets; sign-off logic, timing, layout and
       decks pass
     - +52.0 (sign-off)
     - 0
     - +15.0 (sign-off)
     - 0
     - 0
     - 3,191
     - ncc_core_route.rst
   * - ncc_cluster
     - 693e2f6
     - stitched placement, first spine
     - -107.3
     - -2,099
     - 
     - 
     - 
     - 
     - ncc_cluster_place.rst
   * - ncc_cluster
     - a7bd090
     - stitched placement, mesh outputs with a spare entry
     - +176.0
     - 0
     - 
     - 
     - 
     - 
     - ncc_cluster_route.rst
   * - ncc_cluster
     - a7bd090
     - routed with the H-tree, first full sign-off
     - +161.0 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0
     - 2,684
     - ncc_cluster_route.rst
   * - ncc_core
     - 8d8ccd9
     - routed from the frozen RTL; full sign-off, SIGNOFF PASS
     - +59.2 (sign-off)
     - 0
     - +14.3 (sign-off)
     - 0
     - 0 (36 windows)
     - 3,086
     - signoff.rst
   * - ncc_cluster
     - 8d8ccd9
     - routed with ICGx3 gates in the spine; full sign-off, 25 checks pass,
       clock slew and IR fail
     - +157.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 20 markers, inside the cores
     - 2,794
     - signoff.rst
   * - ncc_core
     - 36fa15d
     - routed at 139.48 x 111.24 um, strap offset clear of the pin faces only; sign-off IR fail (one strap pair on two state memories)
     - +61.1 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 0
     - 0 (36 windows)
     - 3,089
     - ncc_core_outline.rst
   * - ncc_core
     - 36fa15d
     - routed with two strap pairs on every SRAM; full sign-off, SIGNOFF PASS
     - +66.3 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0 (36 windows, and seeds 2 to 5)
     - 3,113
     - ncc_core_outline.rst
   * - ncc_cluster
     - 53496f9
     - routed on the old core placement with gates by their registers and the inverting H-tree; sign-off clocks, slack, electrical
     - +148.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 
     - 
     - ncc_cluster_clock.rst
   * - ncc_cluster
     - 79427d9
     - routed on the 139.48 um core with a 0.864 um centre-line pair; sign-off IR read 0.32% with the cores unloaded (not valid)
     - 
     - 
     - 
     - 0
     - 
     - 
     - ncc_cluster_ir.rst
   * - ncc_core
     - 221b735
     - routed with the -20 ps event input budget; full sign-off, SIGNOFF PASS
     - +57.0 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0 (36 windows)
     - 3,162
     - ncc_core_outline.rst
   * - ncc_cluster
     - 53496f9 with the pair at 0.544 um
     - routed with a 0.544 um pair and no regular M6 over the cores; full sign-off, 27 pass; IR 3.73% and hold -2.3 ps at three mesh inputs fail, DRC passes
     - +127.2 (sign-off)
     - 0
     - -2.3 (sign-off, FF)
     - 0
     - 0 (308 windows)
     - 2,682
     - ncc_cluster_ir.rst
   * - ncc_cluster
     - 221b735
     - routed with the regular M6 straps beside the pair and hold repaired to 25 ps; sign-off IR 1.13%, slack passes (run stopped before its DRC); flat check: the spine used 404.9 ps behind ev_out_valid against 400
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - 0
     - not run
     - 
     - ncc_cluster_clock.rst
   * - ncc_cluster
     - a39a452
     - routed with port paths repaired to 25 ps and others to 10 ps; full sign-off, 28 pass; DRC fails on one V0.M1.AUX.3 marker in the spine; flat check: the spine used 307.6 ps before ev_in_valid against 300
     - +153.3 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 0
     - 1 marker (308 windows)
     - 2,760
     - signoff.rst
   * - ncc_core
     - 58962a8
     - routed with the 350/450 ps event budgets; full sign-off, SIGNOFF PASS
     - +52.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0 (36 windows)
     - 3,055
     - signoff.rst
   * - ncc_cluster
     - 58962a8
     - routed with signals on M2 to M7; full sign-off, SIGNOFF PASS (29 checks); own checks pass
     - +174.2 (sign-off)
     - 0
     - +13.0 (sign-off)
     - 0
     - 0 (308 windows)
     - 2,704
     - signoff.rst
   * - ncc_core_eco1
     - before 6a5722a
     - release 1.1 ECO, full cone copy (1,623 cells) at the centre of their pins; detailed route left 51 violations at one spot, extraction refused the layout
     - 
     - 
     - 
     - 
     - 51
     - 
     - eco1.rst
   * - ncc_core_eco1
     - 6a5722a
     - ECO with cut points (449 cells), spread and routed; full sign-off on the integration build, SIGNOFF PASS (29 checks)
     - +11.6 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 78 gcells (1.0: 155)
     - 0 (36 windows)
     - 3,142
     - eco1.rst
   * - ncc_cluster_eco1
     - eaed96b
     - 25 spare sets, tie nets routed with every released net held; full sign-off, SIGNOFF PASS (30 checks); own checks on the 1.1 build pass
     - +174.2 (sign-off)
     - 0
     - +13.0 (sign-off)
     - 
     - 0 (308 windows)
     - 2,729
     - eco1.rst
   * - both levels, 1.0 and 1.1
     - ee83d17
     - release 1.1 run from a clean checkout: ``make signoff`` and ``make signoff-eco1`` with the release bars, SIGNOFF PASS at ncc_core, ncc_cluster, ncc_core_eco1 and ncc_cluster_eco1, every own check passes on both builds; ``make handoff`` of both
     - +52.0, +174.2; +11.6, +174.2 (sign-off)
     - 0
     - +11.7, +13.0; +12.7, +13.0 (sign-off)
     - 
     - 0
     - 3,055, 2,704; 3,142, 2,729
     - release_1_1.rst
   * - ncc_core_eco2
     - 0423610
     - release 1.2, metal only: eight 1.1 spares rewired, 23 planned nets and 8 released neighbours routed with every other net held; full sign-off on the integration build, every check passed but record (no row yet)
     - +11.2 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 
     - 0 (36 windows)
     - 3,142
     - eco2.rst
   * - ncc_cluster_eco2
     - 6b8d40f
     - release 1.2: the 1.1 layout byte for byte, streamed with the 1.2 core; full sign-off on the integration build with --record, SIGNOFF OPEN (28 checks passed; frozen and its goals refused on a final DEF equal to its start, tool rows); own checks on the 1.2 build pass
     - +174.2 (sign-off)
     - 0
     - +13.0 (sign-off)
     - 
     - 0 (308 windows)
     - 2,729
     - eco2.rst
   * - both levels, 1.0, 1.1 and 1.2
     - 9ce9ca0
     - release 1.2 run from a clean checkout on a new machine: ``make signoff``, ``make signoff-eco1`` and ``make signoff-eco2`` with the release bars; SIGNOFF PASS at ncc_core, ncc_cluster, ncc_core_eco1, ncc_cluster_eco1 and ncc_core_eco2; ncc_cluster_eco2 fails only frozen and its two goals (tool rows), 29 checks passed; every own check passes on all three builds; ``make handoff`` of all three
     - +52.0, +174.2; +11.6, +174.2; +11.2, +174.2 (sign-off)
     - 0
     - +11.7, +13.0; +12.7, +13.0; +12.7, +13.0 (sign-off)
     - 
     - 0
     - 3,055, 2,704; 3,142, 2,729; 3,142, 2,729
     - release_1_2.rst
   * - both levels, 1.2.1
     - 475e22d
     - release 1.2.1 run from a clean checkout with the limits beside it, on the release 1.2 run's build folder: ``make signoff-eco2`` with the release bars, no layout stage redone; SIGNOFF PASS at ncc_core_eco2 (30 checks) and ncc_cluster_eco2 (30 checks, no frozen table), own checks on the 1.2 build pass; exit 0 in 47 min 25 s
     - +11.2, +174.2 (sign-off)
     - 0
     - +12.7, +13.0 (sign-off)
     - 
     - 0
     - 3,142, 2,729
     - release_1_2.rst
   * - ncc_core (1.2 sources at 1 GHz)
     - f8ae87c
     - trial: the 1.2 sources synthesized and laid out at 1000 ps with the 1.0 flow and scaled budgets, to GDS
     - +9.2
     - 0
     - +12.2
     - 
     - 0 (router)
     - 3,133
     - speed_1ghz.rst
   * - ncc_core_1ghz
     - bf2bdbc
     - release 2.0 core, run 6 of the 1 GHz flow (SLVT from the tree on, spares placed by the flow); full sign-off with --record, SIGNOFF PASS (28 checks), IR 0.44%
     - +33.1 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 
     - 0 (sampled windows)
     - 3,192
     - speed_1ghz.rst
   * - ncc_cluster_1ghz
     - af4769f
     - release 2.0 cluster, run 7 of the 1 GHz flow on the run-6 core (rst_n buffered at its pin after the first full run failed port_buffers); full sign-off with --record, SIGNOFF PASS (29 checks), IR 0.69%; own checks on the 1 GHz build pass
     - +56.6 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - 2,714
     - speed_1ghz.rst
   * - both levels, 1.0, 1.1, 1.2.1 and 2.0
     - 510d6d3, 19ce45b
     - release 2.0 run from a clean checkout with the limits beside it and an empty build folder: ``make signoff``, ``make signoff-eco1`` and ``make signoff-eco2`` at 510d6d3, ``make signoff-1ghz`` at 19ce45b after two runs had each stopped in an own check on a file that no step made (44d51a3, 19ce45b), all with the release bars, then ``make handoff``; SIGNOFF PASS at all eight configurations, every own check passes on all four builds
     - +52.0, +174.2; +11.6, +174.2; +11.2, +174.2; +33.1, +56.6 (sign-off)
     - 0
     - +11.7, +13.0; +12.7, +13.0; +12.7, +13.0; +14.7, +12.0 (sign-off)
     - 
     - 0
     - 3,055, 2,704; 3,142, 2,729; 3,142, 2,729; 3,192, 2,714
     - release_2_0.rst
   * - ncc_core_6e
     - da217af (working tree)
     - six-engine core, stitched placement in 185.382 x 111.24 um, 2.0's floorplan script with three engines a row; trial tree and global route
     - -62.5 (placed), +10.7 with long wires buffered
     - 
     - 
     - 335 (global route, M2 and M4 in the band)
     - 
     - 3,002 (synthesis)
     - six_engines.rst
   * - ncc_core_6e
     - da217af
     - south row's engine pairs turned round, SRAM pin faces on two strap phases; routed, latest clock pin 301.6 ps from the tap
     - +90.7 (flow)
     - 0
     - +13.7 (flow)
     - 7 (trial global route), 16 (route stage)
     - 0 (router)
     - 3,923
     - six_engines.rst
   * - ncc_cluster_6e
     - 85b6b3f
     - six-engine cluster, 403.218 x 471.96 um, routed; the cluster floorplan check failed (spine chain 0 ended on a flop written from the ring node's crossing word)
     - +124.7 (flow)
     - 0
     - +15.5 (flow, FF)
     - 
     - 0 (router)
     - 
     - six_engines.rst
   * - ncc_core_6e, ncc_cluster_6e
     - 85b6b3f, 0a5c476, a3b207f
     - first full sign-off of both levels, with --record: core 28 passed and record failed (no row), cluster 28 passed and levels failed (the core's report said FAIL), core again SIGNOFF PASS (28); own checks pass at ca80f12 after two fixes of their six-engine set-up
     - +125.2, +130.7 (sign-off); flat +119.9
     - 0
     - +13.7, +15.3 (sign-off); flat +13.7
     - 
     - 0 (sampled windows)
     - 3,923, 2,798
     - six_engines.rst
   * - ncc_core_6e, ncc_cluster_6e
     - ca80f12
     - ``make signoff-6e`` from a clean checkout with an empty build folder, exit 0 in 67 min 59 s: every layout byte for byte the integration build's, SIGNOFF PASS at ncc_core_6e (29 checks) and ncc_cluster_6e (30 checks), every own check passes
     - +125.2, +130.7 (sign-off); flat +119.9
     - 0
     - +13.7, +15.3 (sign-off); flat +13.7
     - 
     - 0 (sampled windows)
     - 3,923, 2,798
     - six_engines.rst
   * - ncc_core_6e, ncc_cluster_6e
     - 440224f
     - ``make signoff-6e`` from a clean checkout with the core's clock share check (trial tree 315.4 ps, routed 301.6 ps, share 316.5 ps) and the taps held to 278.5 ps, exit 0 in 31 min 15 s: SIGNOFF PASS at both levels (no locked limits beside the checkout, so lock not judged), every own check passes
     - +125.2, +130.7 (sign-off); flat +119.9
     - 0
     - +13.7, +15.3 (sign-off); flat +13.7
     - 
     - 0 (sampled windows)
     - 3,923, 2,798
     - six_engines.rst
   * - ncc_core_6e, ncc_cluster_6e
     - 3b3bfd8
     - ``make signoff-6e`` from a clean checkout after the die-area goal joined the limits, 31 min 9 s: core 28 passed and failed only the goal (20,622 against 20,385 um2), cluster 29 passed and failed only levels; every own check passes
     - +125.2, +130.7 (sign-off); flat +119.9
     - 0
     - +13.7, +15.3 (sign-off); flat +13.7
     - 
     - 0 (sampled windows)
     - 3,923, 2,798
     - six_engines.rst
   * - every release, both levels
     - 440224f
     - layouts of 1.0, 1.1, 1.2 and 2.0 rebuilt, ``signoff run --only slack`` on each level and the flat sessions on those runs: every slack equals its release run's; the 1.x core and flat setup paths start at a weight bank (estimates)
     - 1.x core +52.0, +11.6, +11.2; 2.0 +33.1 (sign-off)
     - 0
     - +11.7, +12.7, +12.7; +14.7 (sign-off)
     - 
     - 
     - 
     - sram_paths.rst
   * - every release, both levels
     - 7334125 (layouts of ec8fdfb)
     - layouts of 1.0, 1.1, 1.2, 2.0 and the six-engine first pass rebuilt, ``signoff run --only slack`` on each level (every slack equals its release run's), then each release's own checks with the flat clock check over every SRAM clock pin (128, 176 in 3.0): every clock figure unchanged, every own check passes but the 2.0 and 3.0 IR sums, which need whole runs
     - as the release runs
     - 0
     - as the release runs
     - 
     - 
     - 
     - clock_pins.rst
   * - ncc_core_1ghz, ncc_cluster_1ghz
     - c0f6922
     - ``make signoff-1ghz`` (22 min 41 s) with the clock check over all 128 SRAM clock pins: SIGNOFF PASS at both levels, every own check passes; ``make handoff-1ghz`` written again
     - +33.1, +56.6 (sign-off); flat +46.2
     - 0
     - +14.7, +12.0 (sign-off); flat +12.0
     - 
     - 0 (sampled windows)
     - 
     - clock_pins.rst
   * - ncc_core_eco2, ncc_cluster_eco2
     - c0f6922
     - ``make signoff-eco2`` (20 min 24 s) with the clock check over all 128 SRAM clock pins: SIGNOFF PASS at both levels, every own check passes; ``make handoff-eco2`` written again
     - +11.2 (estimate), +174.2 (sign-off); flat +10.5 (estimate)
     - 0
     - +12.7, +13.0 (sign-off); flat +12.7
     - 
     - 0 (sampled windows)
     - 
     - clock_pins.rst
   * - ncc_core_6e, ncc_cluster_6e
     - c0f6922
     - ``make signoff-6e`` (24 min 31 s) with the clock check over all 176 SRAM clock pins: core 28 passed and failed only the die-area goal (20,622 against 20,385 um2), cluster 29 passed and failed only levels; every own check passes
     - +125.2, +130.7 (sign-off); flat +119.9
     - 0
     - +13.7, +15.3 (sign-off); flat +13.7
     - 
     - 0 (sampled windows)
     - 3,923, 2,798
     - clock_pins.rst
