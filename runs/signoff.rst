Sign-off runs
=============

Each level is signed off by the installed command, ``signoff run
signoff/NAME.toml``, the core first. The recorded figures of the last full
runs are in ``runs/signoff.csv``.

ncc_core
--------

The first full run, on the first routed core (commit 93a01cb), ended
``SIGNOFF FAIL`` with 20 checks passed::

    fail hold/shift/FF: -0.011538 ns (at least 0), u_ring_node.cross_data[1]$_DFFE_PP_/QN to u_regs.th_base[3][1]$_SDFFE_PP0P_/D
    fail slew/func/SS: hold3623/Y 0.391 ns (at most 0.32)

The flow had not timed the shift mode, and a hold cell drove an SRAM address
pin. Every stage behind the tree now repairs both modes, and slews are
repaired again after hold repair (runs/ncc_core_route.rst). The bench then
failed its ``ring_resets`` run on a write lost to a clk reset that began
just after the write, and the gate-level runs from all-ones starts took a
ring byte from the power-up state; the ring node (f08a366) and the bench
(7e25131) were corrected.

The run on the layout built from the frozen RTL ends ``SIGNOFF PASS``, with
28 checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of func and shift at SS, TT, FF
     - +59.2 ps (its path was not recorded; in the release layout the worst
       path starts at an SRAM, so treat it as an estimate)
   * - hold slack
     - +14.3 ps
   * - static IR drop (limit 1.0%)
     - 0.80% VDD, 0.75% VSS
   * - power of the workload at TT (estimate: typical-only SRAM views)
     - 54.4 mW
   * - coverage (lines, branches)
     - 99.0%, 98.4%
   * - mutants caught (all, control)
     - 96.7%, 100%
   * - utilization
     - 54.4%

The deck check draws 36 of the core's 180 windows. The cluster's own draw
found 20 M4 spacing markers inside the core beside the pin face of the
fan-in directory SRAM (listed in ``signoff/pending`` as
``ncc_core_drc_m4_spacing``), which the core's draw did not reach.

ncc_cluster
-----------

The first full run (commit a7bd090, spine flow of runs/ncc_cluster_route.rst)
failed gate simulation on the core RTL's assertions, which fire on a random
start before the timed reset acts (removed in 8017e42), caught 21 of 30
mutants (the every_core run took it to 29), took the cores' reset pins for
non-synchronizer loads (a crossing entry now names them), and refused scan
port budgets of 0 ns in the functional mode (now 50 ps).

The last full run (RTL f08a366, core PASS above) ends ``SIGNOFF FAIL``, with
25 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +157.2 ps, hold +8.4 ps
   * - clocks
     - fail: clock slew 84.1 ps at TT against 60 at 20 pins behind the
       router arbiters' clock gates (98.1 ps with ICGx1 gates)
   * - ir
     - fail: 2.71% VDD and 2.05% VSS against 1.5%, with the bump array
       chosen for 1 W/mm2; the cores' workload power puts the cluster near
       2.9 W/mm2
   * - drc
     - open: the 20 M4 spacing markers inside the cores named above
   * - mutants, coverage, gatesim, bench, power
     - pass (29 of 30 mutants)
   * - levels
     - pass: the core's own run judged the same GDS and RTL

The bump array had been chosen for 1 W/mm2 (40 bumps a rail). With the
cores' workload power the cluster draws 439 mW over 0.152 mm2, about
2.9 W/mm2, so the array was sized again for that density: 117 bumps a rail
at 35.8 x 36.3 um (``flow/cluster/config.tcl``, ``make bumps-cluster``). A
run of the power and IR checks alone (``--only power,ir``) then read::

    fail drop/VDD: 2.1324 % (at most 1.5), 14.9 mV at u_core_r0 (250.491, 57.78)

VSS met its limit. Three times the bumps took VDD only from 2.71% to
2.13%, so most of the drop now lies in the straps between the bumps and the
cores' M5 pins, not in the bump pitch. The next attempt widens the M6 and
M7 straps over the cores; the item stays open in ``signoff/pending``.

Closure
-------

The misses of that run were closed one class at a time, each at its cause,
with the layouts rebuilt in a build folder of their own and each level
signed off again (``--record`` renews ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - miss
     - cause and fix
     - record
   * - core utilization 54.4%
     - outline 139.48 x 111.24 um, 56% of the outline
     - ncc_core_outline.rst
   * - M4.S.2 inside the cores
     - a strap pair over the directories' pin face; the strap offset is
       now chosen clear of every pin face
     - ncc_core_outline.rst
   * - cluster IR 2.13% VDD
     - the cores' load point on their centre line; a wide M6 pair there,
       beside the regular straps
     - ncc_cluster_ir.rst
   * - clock slew 84.1 ps
     - clock gates 118 to 140 um from their registers; gates moved to them
     - ncc_cluster_clock.rst
   * - flat latency 598.3 ps
     - coarse leaf chains and a slow tree above the taps; inverting nodes
       and measured two-size chains
     - ncc_cluster_clock.rst
   * - port budgets
     - the spine's registers see the clock some picoseconds from a core's
       mean, and the spine's use of the event budgets moves between
       layouts; event ports take 20 ps of hold each way, and the spine side
       350 ps before ``ev_in`` and 450 ps behind ``ev_out``
     - plan, Core port budgets
   * - on the way: M6.W.2, mesh input hold, V0.M1.AUX.3
     - a 0.864 um M6 strap (the pair is 0.544 um), a hold reference that
       sign-off places differently (port paths repaired to 25 ps), a router
       M1 jog in the spine (cluster signals on M2 to M7)
     - ncc_cluster_ir.rst, ncc_cluster_clock.rst

The last runs before the release, on commit 58962a8: ``ncc_core`` SIGNOFF
PASS (28 checks; setup +52.0 ps, an estimate whose path starts at a weight
bank, hold +11.7 ps); ``ncc_cluster`` SIGNOFF PASS (29 checks; setup +174.2 ps, hold +13.0 ps, IR 1.13% VDD and 1.15% VSS, DRC clean in 308 windows);
``make own-checks`` passes (flat setup +51.1 ps on the same kind of path, an
estimate, hold +12.7 ps, latest clock
pin 566.9 ps at SS, tap spread 1.4 ps, every core budget in all eight
contexts). The release run from a clean checkout is in ``runs/release.rst``.
