Runs
====

One row for each run that decided something, newest last within a level.
Slacks are the worst over the stage's corners and modes, in ps, on the
stage's own estimate (placement wires, global routes or extracted wires;
"sign-off" rows are the sign-off command's own extraction). Area is the
standard-cell area without SRAMs and fillers, in um2. The record of each run
is in the file named in the last column.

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
