ncc_cluster from placement to GDS
=================================

The cluster is placed again from the present RTL (mesh outputs with a spare
entry, mesh inputs straight into the router buffers) and the views of the
routed core, then given its clock H-tree, the spine's own trees, repair at
SS and FF, routing on M1 to M7, fill and a GDS merged with the core's GDS.
``make gds-cluster`` runs the whole chain, one script a stage in
``flow/cluster``: floorplan, pdn, scan_swap, place, stitch, htree, cts,
route and finish, then ``gds_merge.py``. Timing is at SS (setup and hold)
and FF (hold) with 5% OCV, 35 ps setup and 8 ps hold uncertainty. The cores
are timed by their routed views, which carry the core's own clock tree as
the clock tree path of ``clk`` (230 to 270 ps at SS, 127 to 151 ps at FF,
at the taps' 18 ps edge).

.. image:: ncc_cluster_routed.png
   :width: 300

Placement with the new spine
----------------------------

Synthesis gives 11,587 cells, 3,849 of them registers. Each mesh output
fence now holds 131 flops (the spare entry) and reads 40% full on the N and
S ends (120 um2) and 43% on the E and W ends (111 um2); the 64 muxes of the
spare entry stand outside the fence beside it. Placement met the -59 ps
target with a wide margin in every run:

.. list-table::
   :header-rows: 1

   * - core views
     - stage
     - WNS (ps)
     - worst slack (ps)
   * - placed core, ideal clocks
     - place / stitch
     - 0
     - +51.5 / +69.3
   * - routed core, five runs
     - place / stitch
     - 0
     - +59.8 to +164.7 / +104.5 to +182.9

The worst paths left at placement run from the clk reset synchronizer
(``u_reset_sync.timed[1]``) through a buffer tree of 13 to 24 loads into
``ev_out_ready`` of every core, and from ``ev_in_ready`` of a core through
the distributor's load enables into the router's south input buffer. Both
met by over 60 ps. The spare entry took ``mesh_*_out_ready`` off the long
paths of the last record: it now ends at the output registers beside the
pins.

Clock H-tree
------------

``htree.tcl`` builds the tree from the stitched database on every run. It
finds the eight taps by query (each core's ``clk`` pin), checks that the two
taps of each row share one height and lie equally far from the spine's
centre line (x = 161.217 um), and then halves the tap heights level by
level: row nodes at the taps' height, half nodes between two rows, the root
between the halves. Every node is one BUFx16f on the centre line, placed on
a row and fixed, and a trunk buffer stands 10 um north of the ``clk`` pin,
clear of the south mesh output fence. Each node drives the two below it and
each row node the two taps, so every branch has the same cell and the same
length by construction.

.. list-table::
   :header-rows: 1

   * - node
     - y (um)
     - drives
     - branch length (um)
   * - trunk buffer
     - 10
     - root
     - 226
   * - root
     - 235.968
     - two half nodes, the root's spine leaf
     - 2 x 118.8
   * - half nodes
     - 117.168, 354.768
     - two row nodes each
     - 2 x 59.4
   * - row nodes
     - 57.768, 176.568, 295.368, 414.168
     - two taps, the row's spine leaf
     - 2 x 15.0

The routed tree lies on M7 for the trunk and the north-south branches and
on M6 for the legs to the taps (``set_routing_layers -clock M6-M7`` takes
every clock net that reaches no register or core pin). The tree's nets have
a rule of twice the spacing at the least width. Twice the width is no legal
width on ASAP7's M2 to M7, whose width tables step from 0.032 to 0.16 um on
M6 and M7, so the router wrote such wires back at the least width. A trial
at 0.16 um on M6 and M7 spread the taps by 9 ps against 2 ps at the least
width, because over these lengths the capacitance grows faster than the
resistance falls.

.. list-table:: Tap arrivals, extracted, from the ``clk`` pin (ps)
   :header-rows: 1

   * - corner
     - earliest tap
     - latest tap
     - spread
     - budget or limit
   * - SS
     - 258.9
     - 259.7
     - 0.7
     - 250 (budget), 15 (spread)
   * - FF
     - 163.3
     - 163.9
     - 0.6
     -

At SS the trunk buffer takes 32 ps, the 226 um trunk 42 ps, the root buffer
67 ps (its input edge is slow after the trunk), the branch to a half node
17 ps, the half buffer 50 ps, the branch to a row 7 ps and the row buffer
37 ps. The pin-to-tap latency is 9 to 10 ps over the plan's budget of
250 ps, and moved between 252 and 262 ps from one placement to the next.
The limit that counts is 595 ps from the pin to any register, and the
cores' registers see the tap plus 230 to 270 ps, 489 to 530 ps in all. A
repeater halfway up the trunk made the routed taps 9 ps later, so the trunk
has none.

Spine trees and balance
-----------------------

The spine's 1,862 clock sinks (flops and the 394 clock gates) hang on the
root and the four row nodes, each on the node nearest to it in height. Each
of these five nodes drives its sinks through a leaf buffer, and the tree
builder runs on those five leaf nets and on ``ring_clk`` only
(``clock_tree_synthesis -clk_nets``), with a 20 ps skew bound. Every clock
gate drives five or six registers, so its output needs no tree of its own,
and the builder balances the time behind each gate within its leaf.

The spine's registers are then balanced to the cores' registers, which see
the tap arrival plus the core's own insertion delay. ``cts.tcl`` reads that
delay from the core's slow view at the tap's slew (250 ps at 18 ps),
measures each leaf, and puts a chain of BUFx4 between the node and the leaf
buffer: a first pass guesses 20 ps a buffer, the second measures it
(32.3 to 32.5 ps) and corrects the count. Two to four buffers a leaf were
needed.

.. list-table:: Spine register latency, extracted (ps)
   :header-rows: 1

   * - leaf
     - registers
     - SS
     - FF
   * - root
     - 1,321
     - 487.0 to 515.4
     - 275.5 to 284.5
   * - row 0
     - 458
     - 511.4 to 517.9
     - 298.5 to 302.4
   * - row 1
     - 765
     - 496.2 to 501.5
     - 291.2 to 295.1
   * - row 2
     - 740
     - 504.9 to 509.3
     - 294.2 to 297.2
   * - row 3
     - 460
     - 507.7 to 514.3
     - 296.3 to 301.4
   * - all, mean
     - 3,744
     - 504.2
     - 290.5
   * - cores' registers, mean
     -
     - 508.3
     - 302.7

The balance is made at SS, where it is within 4 ps on the mean and 31 ps
over all spine registers, about one step of a chain buffer. At FF the
spine runs 12 ps ahead of the cores, because the chains and the spine's
trees scale differently from the core's tree. ``report_clock_skew`` reads 321 ps on clk, since it counts each core's
pin as a register without the core's own tree; the figures above count it.

Repair and routing
------------------

After the trees the constraints are read again with ``clock_tree_built``
set, so that the port budgets count from the built tree's mean arrival.
Every switching port then gets a BUFx4 (22 inputs, 344 outputs), setup is
repaired at SS and hold at SS and FF with a 10 ps margin, with HB1 to HB3
allowed. Routing repairs once more at global route, routes in detail,
extracts, repairs hold on the extracted layout with the cells that were
there locked, and routes the whole design again.

.. list-table:: Stages of the final run
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - stitch (ideal clocks)
     - +182.9
     - 0
     -
     -
     -
     -
   * - cts, after repair
     - +147.3
     - 0
     - +26.1 / +10.0
     -
     -
     -
   * - global route, before repair
     - +98.6
     - 0
     - +19.1 / +7.7
     - 0
     -
     -
   * - global route, after repair
     - +110.8
     - 0
     - +33.3 / +12.1
     - 0
     -
     -
   * - detailed route, extracted
     - +149.7
     - 0
     - +15.1 / +3.0
     -
     - 0
     -
   * - hold round, routed again
     - +148.0
     - 0
     - +32.5 / +14.8
     - 0
     - 0
     -
   * - final, with fill
     - +147.4
     - 0
     - +32.5 / +14.9
     -
     - 0
     - 2,647.7

Global route left 62 to 96 gcell edges over the adjusted capacity, each
with free tracks, so no overflow. The cluster's own cells (without fill
and taps) are 15,803 instances and 2,647.7 um2: 2,485.6 um2 of logic,
65.3 um2 of clock tree, 5.4 um2 of H-tree, chains and leaf buffers,
37.4 um2 of port buffers and 918 hold cells of 54.0 um2 (2.0%). The hold
cells come from the tree stage (89), the round at global route (405) and
the round after extraction (424), each with a 10 ps margin. The GDS holds
the core's own GDS in all eight places, with the fakeram macros as the
empty cells that the kit gives them.

Findings
--------

Extracted wires took some 13 ps of hold from the global-route estimate on
a few mesh inputs into the router's gated input buffers::

   -3.0  mesh_n_in_data[43] -> u_port_north.buffer_data[0][43]/D   FF, extracted
  +10.4  the same path on the same layout, global-route estimate

The capture register sits behind a clock gate on the row 2 leaf and the
data path is a pin, one buffer and the flop, so hold repair at global route
had left it alone. A margin of 22 ps there (1,900 hold cells) still left
eight such ends at -3 ps, so the flow now repairs hold once more on the
extracted layout. Routing only the touched nets after that round walled in
N mesh pins three times (one ready pin, then 26 outputs, then 56 inputs)
behind the wires that stayed, and left one to 1,572 violations. The mesh
output buffers now join their side's output fence, the cells already placed
stay locked while the new ones are legalized, and the whole design is
routed again, which closed with no violation in about a minute.

Hold repair chained HB4xp67 cells, and every violation that the router
could not clear (six M1 corner-spacing markers in one run, one in another)
sat at the input pin of such a chain. HB4xp67 is now barred, and hold uses
HB1 to HB3.

The tree's nets were first named after their driving cells, and the
netlist checks of sign-off refused a cell and a wire of one name; the scan
enable tree has the same habit. The H-tree's nets now take ``clk_`` in
place of ``htree_``, and the stitch stage renames the scan enable nets to
``scan_en_net_*``.

Sign-off found two electrical faults that the flow's own timing cannot see.
The top of the ``scan_en`` tree (16 buffers spread over the spine's 470 um)
hung on one wire from the pin and took an 0.84 ns edge at SS, against the
0.32 ns limit; the flow times ``scan_en`` as a constant and so reads 39 ps
there. The stitch stage now runs a chain of five repeaters up the spine,
one every 100 um, each driving the tree buffers of its band. That left
three inputs of the tree at 0.33 ns, under BUFx4 drivers with 16 loads
each, and the tree is now built of BUFx6f, whose worst input edge is
0.22 ns (both figures with ``scan_en`` left free and the extracted
layout). And setup
repair had taken away the placement buffer that served ``mesh_w_in_valid``
as its port buffer, so every lone buffer on a port is now kept.

The views of the placed core gave each tap 1.9 pF (the core's flops on one
unbuffered net) and no insertion delay, so the first run put the taps at
1.9 ns. Every figure in this record comes from the routed core's views.

Sign-off
--------

``signoff run signoff/ncc_cluster.toml`` ran in full three times on this
flow, the last on the layout of this record:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed or open
   * - 1
     - H-tree nets named after their cells
     - stopped
     - structure and crossings: a cell and a wire of one name
   * - 2
     - nets renamed, BUFx4 ``scan_en`` tree from the pin
     - FAIL, 21 passed
     - electrical, crossings, sdc, gatesim, mutants, drc, levels, record,
       and a stale bench row
   * - 3
     - ``scan_en`` repeaters, port buffers kept
     - FAIL, 22 passed
     - electrical (three ``scan_en`` inputs at 0.33 ns), and as run 2
   * - 4
     - BUFx6f ``scan_en`` tree
     - OPEN, 23 passed
     - crossings, sdc, gatesim, mutants, drc, levels, record, all pending

In run 4 slack, clocks, electrical, routing, LVS, IR, power, placement and
the netlist checks pass:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - 158 / 304 / 378 ps
   * - hold slack, func, SS / TT / FF
     - 22.1 / 18.6 / 14.3 ps
   * - clock latency (mean, SS), skew, port skew
     - 521 ps, 30 ps, 15 ps
   * - clock slew at the registers
     - 34 ps
   * - router violations, wire length
     - 0, 291,848 um
   * - static IR drop
     - 0.39% (2.7 mV)
   * - power, workload
     - 4.06 mW, the cores counted as 0

Each open check has a row in ``signoff/pending``:

``drc``: 20 markers of M4.S.2, all inside the core's own GDS::

    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm'
      at (125.91, 244.58), (125.94, 244.58), (196.53, 230.03) and 17 more

Each sits at core x 20.34 to 20.38 um in both orientations, where a VIA45
landing stands 36 nm from an M4 wire (core-local 20.342 and 20.378 um). The
core's own run drew other windows of its die, so the fault belongs to the
core's routing.

``crossings``: the reset scheme wants flip-flops behind ``rst_n`` and
``ring_rst_n`` and finds the cores' pins::

    fail reset/rst_n: ring_rst_n reaches u_core_l0.ring_rst_n, which is no
      flip-flop ... and 13 more

``sdc``: the scan ports carry [0, 0] ns in the functional mode, and the
check asks for a maximum above 0 against the mean clock arrival.

``gatesim``: every run stops at the core RTL's assertion at
``ncc_fanin.v:258`` in ``u_core_r1.u_fanin``. ``mutants``: 70% caught
against 85%, with the survivors in the core RTL. ``levels``: the core's own
run has not judged the core GDS that the cluster holds. ``record``: no row
in ``runs/signoff.csv`` yet.

Not checked
-----------

Power and IR drop count the cluster's own cells only, because the core's
own run gave no power figure, so the drop of 0.39% says nothing of the
cores' current. The DRC deck ran on 317 of 1,584 windows. Flat timing
across both levels, the port budgets in all eight contexts and the scan
shift through the chains were left to the project's own checks.
