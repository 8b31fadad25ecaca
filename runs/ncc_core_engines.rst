Engine count of the core
========================

The plan sets ``NUM_ENGINES`` from the first synthesis of ``ncc_core``: the
cells are counted with four engines, and the parameter is then set to the
value that brings the core nearest its planned 26,000 cells. The planned size
is an as-placed figure (eight cores of 26,000 and a spine of 15,000 make the
cluster's 223,000 cells as placed).

Synthesis at 1176 ps, SS, RVT and LVT, commit 50f9533, one run for each value
(the parameter overridden in a scratch run):

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - cells
     - without buffers, inverters and ties
     - flops
     - clock gates
     - cell area (um2)
     - SRAMs
   * - 3
     - 14,072
     - 10,787
     - 3,478
     - 428
     - 2,137
     - 10
   * - 4
     - 16,374
     - 12,433
     - 3,874
     - 478
     - 2,442
     - 12
   * - 5
     - 18,368
     - 14,029
     - 4,270
     - 534
     - 2,739
     - 14
   * - 6
     - 20,683
     - 15,662
     - 4,666
     - 596
     - 3,052
     - 16

Each engine adds 2,000 to 2,300 cells. The placed and stitched core with four
engines (165 x 110 um outline, commit 4ee1e1b) held 20,811 cells: 17,649
logic, scan and repair cells and 3,150 tap cells. From that, before the
clock tree and hold repair, four engines were put at 23,000 to 25,000 cells
as placed.

The routed core of the release (139.48 x 111.24 um, built from commit
58962a8, runs/release.rst) holds 19,622 cells and 3,105 taps, 22,727 in
all, fillers left out; 1,264 of the cells are hold cells and the rest
logic, scan, clock tree and repair cells. The routed spine holds 16,264
cells and 4,697 taps, fillers and decaps left out. The cluster thus places
202,777 cells.

``NUM_ENGINES`` stays at 4. It is the planned value and the only one that
keeps the specified 12 SRAMs a core, 96 in the cluster, with four
accumulates a cycle. From the synthesized growth of 2,000 to 2,300 cells an
engine, five engines would place at about 25,000 cells and six at about
27,000, nearer the first estimate of 26,000, but only with 14 and 16 SRAMs
a core (estimates, not layouts). The plan's cell counts are
therefore the measured ones, and no logic is added to reach a size.
