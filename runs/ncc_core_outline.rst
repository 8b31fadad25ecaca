ncc_core at 56% of its outline
==============================

The routed core of the first full pass read 54.4% against 56% on 144.99 x
111.24 um, and the cluster's DRC windows found 20 M4.S.2 markers inside
every core, at core x 20.34 to 20.38 um, which the core's own windows had
not drawn::

    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (125.94, 244.58) in ncc_cluster ...

Width
-----

The outline goal is 15,520 um2 (56% of the 8,688 um2 of routed cells, taps
and SRAMs at RTL freeze). With the height kept at 111.24 um for the 26 um
band, the width is 2,583 sites, 139.482 um, and the die 15,516 um2. The
engine channels narrow from 22.3 to 19.5 um; the interface strip and the
table channels keep 12 and 13 um. The plan derives the figures under Core
outline.

M4 spacing at the directory's pin face
--------------------------------------

The markers are not at a router wire pair. Read from the core's GDS, each
is a gap of 36 nm between the M4 landing of a VIA45 of the power grid and
the M4 wire that the router laid over a signal pin of the fan-in or fan-out
directory (MY, pins on its east face at x = 20.402 um)::

    40/0  ncc_core   (20.378,109.068;21.909,109.092)   router wire on the pin
    40/0  VIA_VIA45  (20.296,109.056;20.342,109.080)   grid via onto the SRAM's VDD bar
    50/0  ncc_core   (20.283,0;20.403,111.24)          M5 strap over the pin face

The strap pair at offset 3.951 um and pitch 5.4 um put its second strap
right over the directories' pin face, and pdngen dropped vias onto the
SRAM's M4 supply bars there. In the SRAM's LEF the bar runs to 48 nm from
the face and its pins are 24 nm deep, so the router saw the via inside the
bar and the pin wire, and no gap between two shapes of one macro. The
SRAMs' GDS is empty, so the deck sees only the via's landing and the wire.

The pdn stage now chooses the strap offset by query. Over the M5 tracks of
one pitch it keeps the offsets whose pairs stand at least 0.5 um from every
SRAM pin face (the 1 um halo keeps rails, and so the pairs' via stacks, away
in any case), and of those takes the one that lands the most pairs on the
supply bars of the worst-fed SRAM, then the one furthest from the faces.

The first narrow run took the offset furthest from the faces alone (2.805
um, 0.605 um clear). One pair then crossed each state memory of engines 0
and 2, and sign-off read::

    fail drop/VDD: 1.146 % (at most 1), 8.02 mV at g_engine[2].u_engine.u_state.u_macro (90.688, 14.46)

With two pairs a SRAM as the second rule (2.709 um, 0.509 um clear) the
drop is back at 0.80%.

Results
-------

``signoff run signoff/ncc_core.toml`` on the rebuilt core (run with
``--record``): first at commit 36fa15d, then with the event inputs' -20 ps
minimum input delay of commit 221b735, which added hold cells on the
``ev_in`` paths.

.. list-table::
   :header-rows: 1

   * - figure
     - 144.99 um outline
     - 139.48 um (36fa15d)
     - 139.48 um (221b735)
   * - die area (um2)
     - 16,129
     - 15,516
     - 15,516
   * - utilization of the outline
     - 53.9%
     - 56.0%
     - 56.5%
   * - standard-cell area (um2)
     - 3,177
     - 3,113
     - 3,162
   * - setup slack
     - +59.2 ps
     - +66.3 ps
     - +57.0 ps
   * - hold slack
     - +14.3 ps
     - +12.5 ps
     - +12.5 ps
   * - IR drop VDD / VSS
     - 0.80% / 0.75%
     - 0.80% / 0.75%
     - 0.80% / 0.75%
   * - verdict
     - PASS (28 checks)
     - PASS (28 checks)
     - PASS (28 checks)

DRC windows
-----------

The core's deck runs on 36 of its 168 windows a run, so the core's own DRC
is sampled. Four further runs of the deck alone on the core of 36fa15d
(``--only drc --seed 2`` to ``5``) passed, as did the cluster's run on the
core of 221b735, whose 308 windows fall inside all eight cores: no M4.S.2
marker is left. The strap offset keeps every pair 0.509 um from every pin
face by construction, so the cause is gone wherever the windows fall.
