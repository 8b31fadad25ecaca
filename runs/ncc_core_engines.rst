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
engines (165 x 110 um outline, commit 4ee1e1b) holds 20,811 cells: 17,649
logic, scan and repair cells and 3,150 tap cells. The clock tree and the hold
repair of about 1,100 SRAM inputs are still to come, at one to three delay
cells a pin, which brings four engines to about 23,000 to 25,000 cells as
placed. Five engines would place at about 27,500 to 29,500 and six at about
30,000 to 32,000, with 14 and 16 SRAMs in place of the planned 12.

``NUM_ENGINES`` therefore stays at 4, the value nearest the planned 26,000
cells as placed, with the planned 12 SRAMs a core and 96 in the cluster.
The synthesized count alone (16,374) is below the plan's, because the
synthesized cell area came out at 2,442 um2 against the 3,700 um2 that the
first outline assumed; the outline is sized again from this area (see the
placement record).
