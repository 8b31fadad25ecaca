ncc_cluster static IR drop
=========================

The cluster's share of the static drop is 1.5% a rail (the core's is 1.0%,
and the two add against 2.5%). The first full pass read::

    fail drop/VDD: 2.7131 % (at most 1.5), 19 mV at u_core_r0 (250.491, 57.78)    40 bumps a rail
    fail drop/VDD: 2.1324 % (at most 1.5), 14.9 mV at u_core_r0 (250.491, 57.78)   117 bumps a rail

Three times the bumps took VDD only from 2.71% to 2.13%, so the drop lay in
the grid, not in the bump pitch.

Diagnosis
---------

The solver's branch currents (``ir/VDD.current.csv``) inside u_core_r0 show
where the core's 78 mA goes. It enters through 540 V5 crossings of the
cluster's M6 straps with the core's 27 VDD pins (M5, 0.12 um), and then runs
along each pin to the core's horizontal centre line, y = 57.78 um, where the
solver takes a hardened block's load:

.. list-table::
   :header-rows: 1

   * - branch
     - current
   * - M5 pin, 57.78 to 60.21 um (largest)
     - 1.04 mA
   * - V5 at 60.21 um (largest)
     - 0.88 mA
   * - sum of all V5 crossings in the core
     - 77.7 mA

The nearest VDD strap of the regular M6 grid crossed each pin 2.4 um above
and 3.0 um below that line, through two 24 x 288 nm bar cuts. At 3.86 ohm/um
of M5, 2.4 um of pin at about 1 mA is some 9 mV of the 14.9 mV. The rest is
spread over M6 to M9 and the bumps.

Fix
---

The cores draw most of their current in the middle band between their SRAM
rows, and the solver's load point lies on that band's centre line, so the
grid is made strongest there:

* each core has a pair of 0.544 um M6 straps along its centre line, VDD
  below and VSS above with 0.288 um between them, from a grid of the core's
  own, with seven cuts (24 x 32 nm at a 78 nm pitch) onto each M5 pin and
  V6 arrays up to the M7 straps;
* the core's grid also repeats the regular M6 straps (0.288 um, 5.4 um a
  pair) over the core, with their bar vias onto each M5 pin;
* the regular M6 straps and the M8 straps (now 7.92 um a pair) are laid so
  that each centre line falls midway between a VDD and a VSS strap; both
  pitches divide the cores' vertical pitch of 118.8 um, and the pdn stage
  stops if a core's line is off them;
* the bump lattice stays the package's 36 um a rail (9 x 13 bumps on the
  narrower cluster, 34.6 x 36.3 um).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - what it showed
   * - regular M6 only, 117 bumps a rail (first pass)
     - 2.13%
     - 1.35%
     - about 9 mV in the last 2.4 um of M5 pin
   * - 0.864 um pair, regular M6 cut off over the cores
     - 0.32%
     - 0.26%
     - not valid: the cores drew no power in that run, and the deck then
       failed M6.W.2 (640 nm maximum M6 width) on the pair
   * - 0.544 um pair, regular M6 cut off over the cores
     - 3.73%
     - 3.33%
     - a core's grid takes M6 over the core from the cluster grid, so the
       pair alone carried each core's 78 mA (52 V5 and 13 V6 arrays a core)
   * - 0.544 um pair beside the regular M6 straps
     - 1.13%
     - 1.15%
     - passes; 1,144 V5 arrays in each core

The last row is ``signoff run ... --only power,ir`` on the routed cluster
with the grid replaced by the pdn script (a scratch run, each core at
54.5 mW). The rebuilt cluster's full run is recorded in runs/signoff.rst.
With the core's own 0.80% (VDD) and 0.75% (VSS) the two levels sum to about
1.9% against 2.5%. All figures rest on power from typical-only SRAM views
and are estimates.
