Release 2.0: the 1 GHz speed grade
==================================

Release 2.0 is the 1.2 function at a ``clk`` period of 1000 ps, in the
850 MHz tile's outline with its pins and bumps. The plan's section on the
1 GHz speed grade gives the budgets. This record gives the runs that made
the 2.0 RTL, constraints and layouts, and what they decided. Every figure
names its build folder under ``build/1ghz`` or ``build/trial`` of the
integration build, on the commit given.

.. image:: ncc_core_1ghz_routed.png
   :width: 400

The picture is the routed 2.0 core before the fillers (``make
picture-core-1ghz``), north up, pins on the left. The SRAMs stand where they
stood at 850 MHz, and the logic fills the band between the SRAM rows and the
channels in front of the SRAM pins, as in 1.0. The cluster's picture is
``ncc_cluster_1ghz_routed.png``.

Trial of the 1.2 sources at 1 GHz
---------------------------------

The 1.2 sources were first synthesized and laid out at 1000 ps with the 1.0
scripts unchanged, RVT and LVT cells only, and the core port budgets scaled
by 1000/1176 (``build/trial``, commit f8ae87c). Synthesis estimated
-148 ps, all of it on ``ev_out_ready`` into a PKT_OUT counter's carry chain
under the scaled 510 ps budget; the pipeline itself was within -53 ps.

.. list-table:: Trial core, worst slack (ps)
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - utilization
   * - stitched placement, ideal clocks
     - +8.9 (weight bank to ``sw_word``, ACC)
     - not timed
     - 
   * - clock tree and repair
     - +2.0
     - +10.1
     - 57%
   * - global route, repaired
     - +0.0
     - +10.3
     - 
   * - routed and extracted, final
     - +9.2
     - +12.2
     - 57%

The 850 MHz pipeline therefore closes at 1 GHz without a new stage. What
remained was the port budget of ``ev_out_ready`` and the margin that
sign-off and the cluster's flat timing need, and the IR budget (below).

Bench at 1 GHz
--------------

Every run of both 1.2 benches (12 core, 12 cluster, the plusargs of their
sign-off designs) was run on the 1.2 sources at ``+period_ns=1.176`` and
``+period_ns=1.0`` (scratch runs in ``build/speed_bench``, commit e83f319),
in the project's simulator and in sign-off's. At 1.176 ns all pass. At
1.0 ns one fails, for the bench's own stimulus timing:

``ncc_core:forwarding,sat_window``: "window case: the write is performed
59.0 to 71.0 cycles after the internal reset ends, not within 34 to 62".
The case offers its SAT frames 6 and 9 ring cycles after ``rst_n`` rises,
counts chosen when a ring cycle was 4.25 clk cycles. At 1.0 ns it is 5, so
the second frame moves 10 cycles later, past the bench's bound, while SAT
keeps every flag as it should. No other run fails for any reason.

The 2.0 bench is the locked bench plus ``speed/bench_1ghz.patch``, which
keeps the two counts and converts them to the run's period so that the
frame's last byte is taken in the same clk cycle as at 1.176 ns:
``round((delay + 3.5) * period_ns / 1.176 - 3.5)``. At 1.176 ns that is 6
and 9 again, at 1.0 ns 5 and 7. No check, bound, message or expected value
changes.

.. list-table:: Window case, write of ones performed (cycles after the internal reset ends)
   :header-rows: 1

   * - frame
     - 1.176 ns, 1.2 bench
     - 1.0 ns, 1.2 bench
     - 1.0 ns, 2.0 bench
   * - first
     - 40.4 to 51.6
     - 44.0 to 56.0
     - 44.0 to 56.0
   * - second
     - 48.9 to 60.1
     - 59.0 to 71.0 (fails)
     - 49.0 to 61.0

The first frame cannot come earlier than 44 cycles at 1 GHz, since the
ring node takes no frame until its two ``ring_clk`` synchronizer stages
have seen the clk domain up (10 clk cycles against 8.5). The patched case
still catches a short window as the 1.2 bench does at 850 MHz, give or take
one cycle: scratch copies of the RTL with the window cut to N cycles fail
for N up to 50 with the 1.2 bench at 1.176 ns and up to 51 with the 2.0
bench at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make speed-bench-850``: the 2.0 bench on the 1.2 RTL at 1.176 ns,
       all 12 core runs
     - 12 passed, window case as before the patch
   * - ``make speed-bench-1ghz``: the window run at 1.0 ns on the 1.2 RTL
     - passed (44.0 to 56.0 and 49.0 to 61.0)
   * - ``make speed-window-selftest``: the 2.0 window case at 1.0 ns on a
       copy of ``rtl_1ghz`` with a 32-cycle window
     - fails as it must ("write of ones performed 44.0 to 56.0 cycles after
       a clk reset changed SAT from 0f0f to 0000")

RTL changes
-----------

The 2.0 RTL differs from the patched 1.2 sources in two places
(``git diff e83f319 -- rtl_1ghz`` shows the whole difference as one diff).

SRAM clock gates (53411c0)
  Asked for by the IR budget, not by a path. Each SRAM wrapper clocks its
  macro through ``ncc_clock_gate``, the kit's integrated clock gate, which
  opens on ``ce`` (single-port SRAMs) or ``re | we`` (state memory, one
  gate for both clock pins). ``make proof-sram-gating`` proves each gated
  wrapper equal, output by output in every cycle, to its ungated 1.2
  wrapper around the same SRAM model (256x64 395 partitions, 256x32 331,
  128x64 266, register file 271, by induction to depth four, 3 min 21 s on
  four jobs). ``make proof-sram-gating-selftest`` fails, as it must, on a
  copy whose register-file gate opens on ``re`` alone. In the core's
  workload run the gates open in 36% of the cycles for the weight banks and
  state memories, 29% for the fan-in directory and about 1% for the other
  tables. The gates' enables have +58 ps of setup or more after the tree.

Counter events from a register (d152a37)
  Asked for by ``ev_out_ready`` to ``u_regs.g_counter[3].value[15]``
  (PKT_OUT), the worst path of synthesis and of the trial after the tree,
  and by the cluster's first 1 GHz runs, in which the merge's row arbiter
  reached the core pins up to 611 ps after the mean edge. The nine counted
  events are registered in ``ncc_core_regs`` before the counters, so the
  port ends at one flop there. The specification states the one-cycle
  delay and how an event meets a clearing write. The budget of
  ``ev_out_ready`` rose from 600 to 630 ps (2dd6bbd), which leaves the core
  335 ps for the load enable of its output register and the queue's pop.

No stage was added. The accumulate with its forwarding and the mirror link
stay one cycle each. ``make check-latency-1ghz`` measures eight cycles from
``ev_in`` acceptance to the first state-memory write for every entry type
and engine, on the RTL and on a netlist, against the plan's eight stages
and the limit of ten; ``make check-latency-1ghz-selftest`` fails at nine on
a copy with one more stage before the write. The bench's checks of the
forwarding (``run_forwarding``, same-neuron items at distances 1 to 3) and
of the mirror link at full rate (``run_mirror_credits``) pass on the 2.0
RTL. Sign-off's design and bench checks pass on ``rtl_1ghz`` at 1.0 ns for
both levels (``--only design,bench``, commit d152a37).

Core layout
-----------

The 2.0 core is ``rtl_1ghz`` synthesized against ``sdc/ncc_core_1ghz.sdc``
and taken through the 1.0 stages with the settings of
``flow/core_1ghz`` (``make gds-core-1ghz views-core-1ghz``, four threads,
about eight minutes). What differs from 1.0:

- SLVT cells for logic from the clock tree stage on, never for registers,
  clock gates, latches or the tree. Placement and the scan chains use RVT
  and LVT as at 850 MHz, so SLVT goes only where repair needs it.
- Setup repair to 20 ps in the cts, route and eco stages, and hold repair
  first within that margin, then down to zero setup slack.
- The 27 spare sets of 1.1 placed by the place stage after global
  placement, spread so that every row point has a set within 17.7 um
  (19.9 um in 1.1), and fixed.
- ``scan_en`` held as one net through global placement, since the stitch
  stage builds its tree itself and refuses an inverter pair on it.

.. list-table:: Core runs, the flow's own timing (ps, setup at SS / hold at FF)
   :header-rows: 1

   * - run
     - change
     - cts
     - route, extracted
     - final
     - SLVT
     - utilization
   * - trial
     - 1.2 RTL, 1.0 flow, scaled budgets
     - +2.0 / +10.1
     - +9.2 / +6.3
     - +9.2 / +12.2
     - 0
     - 57%
   * - 1
     - SLVT in every stage, scaled budgets
     - +45.2 / +10.0
     - 
     - 
     - 8.2%
     - 56.2%
   * - 2
     - 2.0 constraints, SRAM clock gates
     - +2.6 / +7.1
     - +8.3 / +2.9
     - +8.9 / +7.7
     - 10.3%
     - 56.6%
   * - 3
     - SLVT only from the tree on
     - +3.2 / -1.7
     - +4.0 / +1.3
     - +3.8 / +11.3
     - 13.4%
     - 56.6%
   * - 4
     - hold repair within the setup margin
     - +30.0 / -1.7
     - +35.6 / -2.5
     - +35.4 / -2.5
     - 13.4%
     - 56.6%
   * - 5
     - hold repair twice
     - +30.0 / -1.7
     - +3.5 / +1.9
     - +3.5 / +10.4
     - 7.6%
     - 56.5%
   * - 6
     - RTL d152a37, ``ev_out_ready`` budget 630 ps (2dd6bbd)
     - +6.0 / +9.5
     - +12.0 / -4.4
     - +3.3 / +11.4
     - 8.7%
     - 56.7%

With SLVT in placement (run 1) the floorplan check, which reads RVT and
LVT views, took SLVT repeaters on three chains for breaks, and the SLVT
share was higher; from run 3 on SLVT enters at the tree. In run 3 the ECO's
hold repair spent the slack that setup repair had made on a counter behind
``ev_out_ready`` (6.6 ps left); held to the setup margin (run 4) it left
24.0 ps there but ``ev_in_ready`` 2.5 ps short of hold, since no hold cell
fits in the margin on that path, hence the second pass (run 5).

In run 6 the only path under 29 ps of setup or 14 ps of hold in the flow's
own timing is ``u_inq.ready`` to ``ev_in_ready`` (+3.3 ps setup, +11.4 ps
hold). Its budget leaves 165 ps and it must hold 20 ps past the edge at
FF, and every hold cell there costs two to three times its delay in setup
at SS. Sign-off reads the same port of the same layout at +36.6 ps and
+29.7 ps (see Sign-off).

The difference lies on the capture side, since the path itself reads
alike (414.2 ps of arrival in the flow, 413.6 ps at sign-off). The router's
timer takes the reference register's clock as a capture clock, at its
early arrival for setup (242.5 ps at SS, with 10.0 ps of reconvergence
credit) and at its late arrival for hold (156.2 ps at FF, less 5.3 ps).
Sign-off counts the reference on the data path's side, late for setup
(285.2 ps) and early for hold, with no credit, which is the convention on
which the plan derives the port budgets. Given those arrivals as a plain
output delay, a router session on the final database reads +35.5 ps and
+30.4 ps, and the rest is sign-off's own extraction. The flow's reference
register (``done_word[10]``, 2.6 ps after the mean at SS) is picked once
for both corners, before the final parasitics are read, which moves the
figure by 3 ps at most. So the flow reads this port about 35 ps low at
SS and 18 ps low at FF, and sign-off's figures are the ones that count
against the budget. Whether this drove the second hold pass on
``ev_in_ready`` (run 5) was not checked.

Every other path in run 6 has +29.3 ps of setup or more (``ev_out_ready``
to ``u_fanout.queue_count[2]``). Global routing left 48
gcell edges over their adjusted capacity, each with free tracks, and the
router ended with 0 violations. A rebuild with the final scripts wrote the
same ``final.def`` and abstract byte for byte.

.. list-table:: Run 6 against 1.2
   :header-rows: 1

   * - figure
     - 1.2 (release run)
     - 2.0 run 6
   * - cells and taps, without SRAMs and fillers
     - 3,233 um2
     - 3,282 um2
   * - utilization (floorplan check's measure)
     - 56.35%
     - 56.7%
   * - hold cells, share check
     - 2.51%
     - 3.25%
   * - SLVT
     - 0%
     - 8.7%
   * - spare sets
     - 27 (ECO of 1.1)
     - 27 (place stage)
   * - abstract against 1.0
     - pins, order, outline equal
     - 249 signal pins, order and outline equal (``make check-abstract-1ghz``)

Cluster layout
--------------

The 2.0 cluster is the 850 MHz cluster laid out again at 1000 ps with the
stages of ``flow/cluster_1ghz`` on the 2.0 core's views (``make
gds-cluster-1ghz reports-cluster-1ghz``, eight threads). What differs from
1.0: the spine is synthesized from ``rtl_1ghz`` against the 2.0 core's slow
view; SLVT for logic only; the 1.1 spine spare sets placed after the
H-tree, so that they keep clear of its fixed cells and the tree and repair
see them; and a ``ports`` stage before the tree that gives every port its
own buffer and holds the wire from the pin. Without it, hold repair after
the tree put 136 ps of delay cells between ``mesh_n_out_ready`` and its
buffer, and the north output's clock gates were left with 3.2 ps of setup;
with it the worst final setup of the same placement rose from +31.6 to
+40.5 ps with 113 fewer hold cells.

.. list-table:: Cluster runs (ps; setup at SS, hold at SS / FF; latency is the latest clock pin at SS)
   :header-rows: 1

   * - run
     - core views
     - cts
     - final setup
     - final hold
     - SLVT
     - latency
   * - 1
     - trial core, no ports stage
     - +12.0
     - +31.6
     - +39.3 / +13.6
     - 2.3%
     - 543.6
   * - 2
     - trial core
     - +41.2
     - +40.5
     - +33.8 / +13.8
     - 3.3%
     - 544.1
   * - 3
     - an early 2.0 core
     - +6.1
     - +35.2
     - +33.1 / +6.0
     - 3.2%
     - 539.8
   * - 4
     - 2.0 core, run 4
     - +16.5
     - +31.8
     - +41.2 / +13.7
     - 0.2%
     - 565.6
   * - 5
     - 2.0 core, run 5
     - +15.7
     - +25.9
     - +40.4 / +14.5
     - 4.0%
     - 563.9
   * - 6
     - 2.0 core, run 6 (commit ff7db6c)
     - 
     - +17.0
     - +42.0 / +16.0
     - 
     - 556.0
   * - 7
     - as run 6, ``rst_n`` buffered at its pin (af4769f)
     - +25.2
     - +46.4
     - +33.8 / +12.1
     - 3.8%
     - 557.4

Every run ended with no router violation and the whole abstract equal to
1.0's (``make check-abstract-cluster-1ghz``: 695 pins and 3,708 bump
points compared, 0 differences). In run 3, global route read +4.7 ps, under
1% of the period, and its setup repair resized every cell and added 3,112
slew buffers (8% of the area) for 23 ps; the other runs did not reach that
point. The clock stage's placement estimate of the latency reads about
40 ps above the routed figure, so the 595 ps limit is judged on the routed
layout.

A mesh path keeps 435 ps for the spine. In run 6 the worst setup was
``mesh_w_out_data[48]`` (+17.0 ps) and the worst input ``mesh_e_in_valid``
into a clock gate's enable (+46.2 ps); in run 7, the signed-off layout, the
worst is ``mesh_s_out_ready`` into the south output (+46.4 ps). On an input the clock takes about
85 ps (5% OCV on each side of a 500 ps latency and both registers' distance
from the mean), setup 51 ps, and hold cells up to 160 ps, since the
neighbour's data may change at the mean edge and port paths are repaired
to 25 ps of hold. The output registers stay fenced at their pins and the
router's input buffers beside the router: placed by the pins, their wire
would only be replaced by hold cells, about twice as slow at SS as at FF.

.. list-table:: Core port budgets in the eight places, run 6 (``reports/final.rpt``, ps from each core's mean clock arrival)
   :header-rows: 1

   * - ports
     - budget max / min
     - seen, worst core
     - margin
   * - ``ev_in_*`` in
     - 350 / -20
     - 241.5 / 2.2
     - 108.5 / 22.2
   * - ``ev_out_ready`` in
     - 630 / 0
     - 559.5 / 37.2
     - 70.5 / 37.2
   * - ``ev_out_*`` out
     - 450 / -20
     - 318.7 / 16.4
     - 131.3 / 36.4
   * - ``ev_in_ready`` out
     - 800 / -20
     - 611.9 / 36.6
     - 188.1 / 56.6
   * - ``mir_rx_*`` in
     - 530 / 0
     - 237.1 / 28.9
     - 292.9 / 28.9
   * - ``mir_tx_*`` out
     - 530 / 0
     - 190.9 / 73.9
     - 339.1 / 73.9

The taps arrive within 1.9 ps at SS (241.9 to 243.8 ps), the latest clock
pin at 556.0 ps against 595, and the skew between late arrivals is 48.6 ps
at SS and 33.4 ps at FF.

Sign-off
--------

Both 1 GHz configurations were run whole on the integration build with
``--record`` (``make signoff-core-1ghz``, then ``make signoff-cluster-1ghz``
with ``SIGNOFF_OPTIONS=--record``), since a run under the release bars
compares its figures with rows that a run of its own must first write. The
core's first run, without ``--record``, passed every check but ``record``
("runs/signoff.csv has no row for ncc_core_1ghz").

.. list-table:: ``ncc_core_1ghz`` (commit bf2bdbc, ``signoff run signoff/ncc_core_1ghz.toml --record``, 9 min 38 s)
   :header-rows: 1

   * - figure
     - 1.2 (release 1.2.1 run)
     - 2.0
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 28 checks (no frozen table, no ECO goals)
   * - setup at SS, hold at SS and FF
     - +11.2 ps (estimate: an SRAM path), +12.7 ps (1176 ps)
     - +33.1 ps, +14.7 ps (1000 ps); SRAM paths +84.6 ps and +22.7 ps
       (estimates)
   * - clock skew, latency at SS, slew at TT
     - 
     - 24.1 ps, 262.6 ps, 39.9 ps
   * - power of the workload at TT, of it SRAM views (estimates)
     - 54.3 mW, 49.9 mW
     - 33.1 mW, 27.8 mW
   * - static IR drop, VDD (estimate; limit 1.0%)
     - 0.80%
     - 0.44%
   * - cells after synthesis, cell area without SRAMs
     - 16,669, 3,142 um2
     - 16,747, 3,192 um2
   * - DRC (deck, sampled windows), LVS
     - 0, pass
     - 0, pass

The SRAM clock gates take the SRAMs' share of the core's power from
49.9 mW at 850 MHz to 27.8 mW at 1 GHz in sign-off's reading, and the
core's IR drop from 0.80% to 0.44%, against the 0.94% that the frequency
alone would have given.

.. list-table:: ``ncc_cluster_1ghz`` (commit af4769f, ``make signoff-cluster-1ghz SIGNOFF_OPTIONS=--record``, 30 min 8 s)
   :header-rows: 1

   * - figure
     - 1.2 (release 1.2.1 run)
     - 2.0
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks (no frozen table)
   * - setup at SS, hold at SS and FF
     - +174.2 ps, +13.0 ps (1176 ps)
     - +56.6 ps, +12.0 ps (1000 ps)
   * - clock skew, latency at SS, slew at TT, port skew
     - 
     - 24.1 ps, 522.8 ps, 24.4 ps, 14.1 ps
   * - power of the workload at TT, of it SRAM views (estimates)
     - 438.4 mW
     - 269.5 mW, 264.7 mW
   * - static IR drop VDD / VSS (estimates; limit 1.5%)
     - 1.13% / 1.15%
     - 0.69% / 0.70%
   * - coverage, mutants
     - 99.0% / 98.1%, 29 of 30 and 20 of 20
     - 99.0% / 98.2%, 29 of 30 and 20 of 20
   * - DRC (deck, sampled windows), LVS
     - 0, pass
     - 0, pass

The core's coverage is 99.7% of lines and 99.5% of branches, and its
mutants 28 of 30 and 20 of 20 (1.2: 29 of 30). The new survivor holds the
state memory's clock gate of engine 1 open by ``re`` stuck at 1: the gate
then opens in every cycle with a read, as it would without the gating,
and no output changes, so only power tells it from the design. The locked
bench cannot see it, and the gating proof, which shows the outputs equal,
cannot either. ``make survivor-tests`` now holds it with a test of the
clock edges at every SRAM macro, which fails on the mutant (606 edges in
idle cycles); the older survivors of core and cluster are in ``runs/checks.rst``,
section "Mutants that the bench lets pass".

The first whole run of the cluster (on af4769f's parent, stopped once its
result was known) failed one item: "electrical: port_buffers: 1 ports meet
logic with no buffer or pad between: rst_n". Placement had repeated
``rst_n`` to two cores before the ports stage, and ``buffer_ports`` leaves
an input so repeated alone, so the pin met a core's reset pin directly.
The ports stage now gives such an input its own buffer at the pin
(af4769f), and the rerouted cluster passed.

Own checks
----------

``make own-checks-1ghz`` runs the checks of 1.x on the 2.0 build, with the
2.0 constraints, limits, port budgets and layout settings, and the checks
of 2.0 (commit 9a1481d, both sign-off runs above, 3 min 39 s). The check
scripts take those files from the environment, with the 1.0 files as
defaults, and their output on the 1.x builds is unchanged. It passes:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - 2.0
   * - flat setup at SS, hold at SS / FF
     - 0 ps
     - +46.2 ps; +33.5 / +12.0 ps
   * - hold core to core, spine to core, core to spine, FF
     - 0 ps
     - +82.7, +49.2, +46.5 ps
   * - core port budgets in the eight places
     - ``sdc/ncc_core_1ghz.sdc``
     - all met, least margin 5.1 ps (``ring_out_ready`` minimum at FF)
   * - tap spread, latest clock pin, skew (SS)
     - 15 ps, 595 ps, 100 ps
     - 1.8 ps, 578.3 ps, 26.9 ps (40.8 ps at FF)
   * - hold cells, core / flat
     - 8% / 10%
     - 3.25% / 3.18%
   * - SLVT, core / cluster
     - 28%
     - 8.7% / 3.8%
   * - utilization, channels
     - 56% within two points, 10 um
     - 56.7%, 7.56 um
   * - IR sum per rail (estimates)
     - 2.5%
     - 1.13% VDD, 1.11% VSS
   * - scan shift, four-state runs
     - 70 chains
     - 8 and 70 chains shift through; no control output unknown after reset
   * - ``ev_in`` to the first state write, RTL and netlist
     - 10 cycles
     - 8 cycles
   * - SRAM gating proofs
     - 
     - 4 of 4 wrappers proved
   * - abstracts against 1.0
     - equal
     - core: outline and 249 signal pins in order; cluster: 695 pins and
       3,708 bump points, 0 differences

The abstracts were compared with those of the release 1.2 build
(``SPEED_BASE_LEF`` and ``SPEED_CLUSTER_RELEASED`` named that build's 1.0
core LEF and cluster), since the integration build holds no 1.0 layout;
``make signoff-1ghz`` in a release run compares with its own 1.0 build.

Hand-off
--------

We made the 2.0 hand-off on the integration build after the whole sign-off
runs of both 1 GHz configurations, with the hand-off rules that commit 605bdd7 holds (``speed/handoff.mk``,
the parameters and the power and note commands of ``flow/handoff``,
``doc/integration_1ghz.rst``)::

    make -j2 handoff-1ghz

It reads
``ncc_core_1ghz`` (SIGNOFF PASS, 17:41 UTC, the ``--record`` run on
bf2bdbc) and ``ncc_cluster_1ghz`` (SIGNOFF PASS, 18:34 UTC, on af4769f),
each through the links of ``build/1ghz/root``. The flat sessions in
``build/1ghz/checks/flat`` were older than these runs, so the hand-off's
make timed all four again on sign-off's netlists and extraction, with the
2.0 constraints and limits that ``own-checks-1ghz`` gives the flat check
(about 30 s a session). That attempt took 5 min 32 s on two jobs of four
threads and stopped at the manifest (below). The runs after the fix took
about 10 s, since every session was done, and exited 0.

``build/handoff_2_0`` holds 44 files and ``MANIFEST.rst``: the core's GDS,
LEF, Liberty at SS, TT and FF, sign-off's netlist, SPEF of each corner,
functional SDC of each corner and shift SDC, port budgets as SDC of each
corner and as a table; the cluster's GDS, netlist, SPEF and SDCs, bump feed
points and H-tree script; the spare maps of both levels; and in
``reports/`` the abstract, both SDC checks, flat timing with the boundary
pairs, clocks with every clock pin, the H-tree taps, IR, power and the
three known-risk reports; and ``INTEGRATION.rst``. The manifest names the
sign-off run of each netlist and SPEF with its verdict, the layout target
and stage checksum of each GDS and view (``make gds-core-1ghz``,
``views-core-1ghz``, ``gds-cluster-1ghz``), and says that 2.0 carries no
mask list, because every layer is new.

.. list-table:: 2.0 against 1.2 (1.2 from the Release 1.2 record, Sign-off figures of 1.2 and Own checks on the 1.2 build)
   :header-rows: 1

   * - figure
     - 1.2 (850 MHz)
     - 2.0 (1 GHz)
   * - sign-off setup / hold, core
     - +11.2 (estimate: an SRAM path) / +12.7 ps
     - +33.1 / +14.7 ps; SRAM paths +84.6 / +22.7 ps (estimates)
   * - sign-off setup / hold, cluster
     - +174.2 / +13.0 ps
     - +56.6 / +12.0 ps
   * - flat setup at SS / hold at FF
     - +10.5 / +12.7 ps
     - +46.2 / +12.0 ps
   * - latest clock pin, skew, tap spread at SS
     - 568.2, 31.5, 1.4 ps
     - 578.3, 26.9, 1.8 ps (limits 595, 100, 15)
   * - IR drop VDD / VSS, core and cluster
     - 0.80% / 0.75%, 1.13% / 1.15%
     - 0.44% / 0.41%, 0.69% / 0.70%
   * - IR sum VDD / VSS (limit 2.5%)
     - 1.92% / 1.90%
     - 1.12% / 1.11%
   * - power of the workload at TT, core and cluster (estimates)
     - 54.31 mW, 438.4 mW
     - 33.09 mW, 269.5 mW
   * - power on the specification's basis, core and cluster
     - 16.1 mW, 132.7 mW (1.0 record)
     - 19.0 mW, 156.9 mW

Every check of the hand-off passed. Both standalone SDC checks agree with
sign-off to 0.00 ps in every port group at SS and FF (32 comparisons at the
core, 16 at the cluster), every core port budget holds in all eight
contexts (least margin 5.1 ps, the ``ring_out_ready`` input minimum of
``u_core_r0`` at FF), and the core's abstract has its 249 signal pins on
the west edge and its supplies on M5. Of the core's 33.09 mW, the kit cells
draw 5.26 mW, the SRAM views 14.08 mW and the SRAM estimates 13.75 mW. The
views drew 38.2 mW at 850 MHz (Release 1.0 record), and the gated fan-in
and fan-out entry memories now draw 0.15 mW each (``reports/power.rpt``). The spare maps list
27 sets with 216 spares in the core and 25 sets with 200 spares in the
spine, all free.

The first whole attempt stopped at the manifest::

    FAIL  handoff manifest: /work/main/build/handoff_2_0/ncc_cluster/ncc_cluster.gds differs
    from build/1ghz/root/ncc_cluster/final.gds, which it is a copy of

The cluster's GDS had been copied during a partial run before the cluster
was laid out again for its port buffers (af4769f). The make takes the
layout files with ``-o``, so that no 1.0 layout rule runs, and a file so
taken is never newer than its copy. ``handoff-1ghz`` now compares the copy
of each such file with its source before the hand-off's make and removes a
copy that differs, and the second attempt copied the new GDS and wrote the
manifest. This is the weakness that stopped the first 1.2.1 attempt, which
the 1.x hand-offs keep.

Before the whole sign-off runs existed, the power and IR runs of the own
checks (``build/1ghz/checks/ir_runs``) counted the cores in the cluster
with no power (4.79 mW for the cluster), since the core had no sign-off run
of its own yet. The hand-off's power report refuses such a run. The whole
cluster run counts each core at the 33.09 mW of the core's run, and the
power report checks that figure and that each level's parts add up to
sign-off's total.

Not run here: the other own checks on the sign-off data (scan shift,
four-state runs, shares, outline, the latency check on the netlist, the
gating proofs, both abstract comparisons, the cluster floorplan and the IR
sum of ``own-checks-1ghz``), which the hand-off does not read. The SS, TT
and FF parasitics of each level are one extraction, and power and IR rest
on typical-only SRAM views. No chip-level timing exists.

What was not run
----------------

- The sign-off runs above were made with ``--record`` on the integration
  build, so their record check was not applicable there. The release run
  (``runs/release_2_0.rst``) made both levels again from a clean checkout
  and an empty build folder; its figures equal those above, and both
  record checks passed against ``runs/signoff.csv``.
- The deck checks the windows that sign-off draws, as at 850 MHz. Power and
  IR rest on typical-only SRAM views and are estimates.
- The SRAM gates' activity is the RTL workload run's. The state memory
  gate's survivor above is seen by no sign-off check, only by the own
  clock-edge test of ``make survivor-tests``.

The 2.0 RTL against 1.2
------------------------

The whole difference of ``rtl_1ghz`` from the patched 1.2 sources, as
``make speed-rtl-diff`` writes it (``build/1ghz/rtl_2_0.diff``, commit
d152a37 for the RTL)::

    diff -ruN build/eco2/src/rtl/common/ICGx1_ASAP7_75t_R.v rtl_1ghz/common/ICGx1_ASAP7_75t_R.v
    --- build/eco2/src/rtl/common/ICGx1_ASAP7_75t_R.v
    +++ rtl_1ghz/common/ICGx1_ASAP7_75t_R.v
    @@ -0,0 +1,20 @@
    +// Behavioural model of the kit's integrated clock gate. Synthesis puts the
    +// library cell of the same name in its place.
    +
    +module ICGx1_ASAP7_75t_R (
    +    input  CLK,
    +    input  ENA,
    +    input  SE,
    +    output GCLK
    +);
    +
    +    reg open;
    +
    +    always @(*) begin
    +        if (!CLK)
    +            open = ENA | SE;
    +    end
    +
    +    assign GCLK = CLK & open;
    +
    +endmodule
    diff -ruN build/eco2/src/rtl/common/ncc_clock_gate.v rtl_1ghz/common/ncc_clock_gate.v
    --- build/eco2/src/rtl/common/ncc_clock_gate.v
    +++ rtl_1ghz/common/ncc_clock_gate.v
    @@ -0,0 +1,18 @@
    +// Clock gate of an SRAM macro, the kit's integrated clock gate
    +
    +module ncc_clock_gate (
    +    input  clk,
    +    input  enable,
    +    output gated_clk
    +);
    +
    +    // The test enable is tied low here. Scan insertion connects it to
    +    // scan_en, as it does for every clock gate of the core.
    +    ICGx1_ASAP7_75t_R u_cell (
    +        .CLK  (clk),
    +        .ENA  (enable),
    +        .SE   (1'b0),
    +        .GCLK (gated_clk)
    +    );
    +
    +endmodule
    diff -ruN build/eco2/src/rtl/core/ncc_core_regs.v rtl_1ghz/core/ncc_core_regs.v
    --- build/eco2/src/rtl/core/ncc_core_regs.v
    +++ rtl_1ghz/core/ncc_core_regs.v
    @@ -55,8 +55,18 @@
         wire write = reg_req & reg_write;
     
         // counters, cleared by any write
    -    wire [8:0]  events = {count_tag_miss, count_other, count_read, count_half, count_tick,
    -                          count_late, count_out, count_in, count_sweep};
    +    // Events are registered before they are counted, so that the ev_in and
    +    // ev_out handshakes end at a flop here and not at the counters' adders.
    +    reg  [8:0]  events;
    +
    +    always @(posedge clk) begin
    +        if (!rst_n)
    +            events <= 9'd0;
    +        else
    +            events <= {count_tag_miss, count_other, count_read, count_half, count_tick,
    +                       count_late, count_out, count_in, count_sweep};
    +    end
    +
         wire [15:0] counter [0:15];
     
         genvar c;
    diff -ruN build/eco2/src/rtl/mem/ncc_regfile_64x64.v rtl_1ghz/mem/ncc_regfile_64x64.v
    --- build/eco2/src/rtl/mem/ncc_regfile_64x64.v
    +++ rtl_1ghz/mem/ncc_regfile_64x64.v
    @@ -1,4 +1,5 @@
    -// 1R1W register file, fakeregfile_64x64, written as whole words
    +// 1R1W register file, fakeregfile_64x64, written as whole words and clocked
    +// only in cycles with a read or a write
     
     module ncc_regfile_64x64 (
         input         clk,
    @@ -10,13 +11,23 @@
         input  [63:0] wdata
     );
     
    +    // One gate clocks both ports, so that a read and a write on one edge
    +    // still meet as before and the read returns the old word.
    +    wire macro_clk;
    +
    +    ncc_clock_gate u_clock_gate (
    +        .clk       (clk),
    +        .enable    (re | we),
    +        .gated_clk (macro_clk)
    +    );
    +
         // The mask is tied here so that its 64 pins need no hold repair.
         fakeregfile_64x64 u_macro (
    -        .rclk      (clk),
    +        .rclk      (macro_clk),
             .ren_in    (re),
             .raddr_in  (raddr),
             .rdata_out (rdata),
    -        .wclk      (clk),
    +        .wclk      (macro_clk),
             .wen_in    (we),
             .waddr_in  (waddr),
             .wdata_in  (wdata),
    diff -ruN build/eco2/src/rtl/mem/ncc_sram_128x64.v rtl_1ghz/mem/ncc_sram_128x64.v
    --- build/eco2/src/rtl/mem/ncc_sram_128x64.v
    +++ rtl_1ghz/mem/ncc_sram_128x64.v
    @@ -1,4 +1,4 @@
    -// Single-port SRAM, fakeram7_128x64
    +// Single-port SRAM, fakeram7_128x64, clocked only in cycles with an access
     
     module ncc_sram_128x64 (
         input         clk,
    @@ -9,8 +9,16 @@
         output [63:0] rdata
     );
     
    +    wire macro_clk;
    +
    +    ncc_clock_gate u_clock_gate (
    +        .clk       (clk),
    +        .enable    (ce),
    +        .gated_clk (macro_clk)
    +    );
    +
         fakeram7_128x64 u_macro (
    -        .clk     (clk),
    +        .clk     (macro_clk),
             .ce_in   (ce),
             .we_in   (we),
             .addr_in (addr),
    diff -ruN build/eco2/src/rtl/mem/ncc_sram_256x32.v rtl_1ghz/mem/ncc_sram_256x32.v
    --- build/eco2/src/rtl/mem/ncc_sram_256x32.v
    +++ rtl_1ghz/mem/ncc_sram_256x32.v
    @@ -1,4 +1,4 @@
    -// Single-port SRAM, fakeram7_256x32
    +// Single-port SRAM, fakeram7_256x32, clocked only in cycles with an access
     
     module ncc_sram_256x32 (
         input         clk,
    @@ -9,8 +9,16 @@
         output [31:0] rdata
     );
     
    +    wire macro_clk;
    +
    +    ncc_clock_gate u_clock_gate (
    +        .clk       (clk),
    +        .enable    (ce),
    +        .gated_clk (macro_clk)
    +    );
    +
         fakeram7_256x32 u_macro (
    -        .clk     (clk),
    +        .clk     (macro_clk),
             .ce_in   (ce),
             .we_in   (we),
             .addr_in (addr),
    diff -ruN build/eco2/src/rtl/mem/ncc_sram_256x64.v rtl_1ghz/mem/ncc_sram_256x64.v
    --- build/eco2/src/rtl/mem/ncc_sram_256x64.v
    +++ rtl_1ghz/mem/ncc_sram_256x64.v
    @@ -1,4 +1,4 @@
    -// Single-port SRAM, fakeram_256x64
    +// Single-port SRAM, fakeram_256x64, clocked only in cycles with an access
     
     module ncc_sram_256x64 (
         input         clk,
    @@ -9,8 +9,16 @@
         output [63:0] rdata
     );
     
    +    wire macro_clk;
    +
    +    ncc_clock_gate u_clock_gate (
    +        .clk       (clk),
    +        .enable    (ce),
    +        .gated_clk (macro_clk)
    +    );
    +
         fakeram_256x64 u_macro (
    -        .clk     (clk),
    +        .clk     (macro_clk),
             .ce_in   (ce),
             .we_in   (we),
             .addr_in (addr),
