ncc_core from the stitched placement to GDS
===========================================

The core is taken from the stitched placement (16,660 cells and 4,053
registers after synthesis, 12 SRAMs, in 144.99 x 111.24 um) through four
more stages, each a script in ``flow/core`` that reads the database of the
one before it: ``cts`` (clock trees, port buffers, setup and hold repair),
``route`` (global route, repair on the global routes, detailed route on M2
to M5, extraction), ``eco`` (repair on the extracted parasitics and routing
of what changed) and ``finish`` (fillers, ``final.def``, ``final.v``,
``final.spef``). ``gds.py`` merges the kit's cell layouts under
``final.def``, and ``abstract.tcl`` writes the cluster's views from the
finished core. Setup is judged at SS and hold at SS and FF, in the
functional mode and in scan shift.

.. image:: ncc_core_routed.png
   :width: 400

The picture is the routed core before the fillers, north up, pins on the
left. ``make gds-core views-core picture-core`` builds everything from the
synthesized netlist in about three minutes on four threads, most of it in
detailed routing (51 s).

Port budgets
------------

The flat timing of all eight contexts moved the core's port budgets: the
spine now takes 300 ps before ``ev_in``, 400 ps behind ``ev_out``, 800 ps
behind ``ev_in_ready`` and 3,000 ps on each side of the ring ports. Every
stage from synthesis on was run again, together with the three fixes
below. The stages' own figures, before (the run of the previous budgets)
and after:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - hold cells
     - router markers
   * - stitch (ideal clocks)
     - +26.0 / +24.6
     - not timed
     - 3,002 / 3,013
     - 0 / 0
     -
   * - cts
     - +42.9 / +39.0
     - +10.1 / +10.0
     - 3,142 / 3,127
     - 568 / 566
     -
   * - global route, repaired
     - +24.1 / +50.1
     - +11.0 / +10.2
     - 3,193 / 3,174
     -
     -
   * - route, extracted
     - +32.3 / +46.8
     - +11.2 / -0.6
     - 3,193 / 3,174
     - 789 / 824
     - 8 / 0
   * - eco, extracted
     - +32.3 / +46.8
     - +14.4 / +15.5
     - 3,211 / 3,191
     - 1,153 / 1,176
     - 8 / 0
   * - finish
     - +32.3 / +46.8
     - +14.4 / +15.5
     - 3,211 / 3,191
     - 1,153 / 1,176
     - 8 / 0

The worst setup path is still the accumulate stage of an engine, from a
weight bank to its state word (``g_engine[3].u_engine.sw_word[37]``,
+46.8 ps). The port paths that the new budgets tighten keep more slack
than that. The same scripts as before, run once on the new constraints
alone, gave +36.9 ps of setup and +15.0 ps of hold at ``finish`` with the
same 8 markers, so the changes in slack come from the budgets and a
different placement, not from the fixes. The routed hold of -0.6 ps is
before the ECO, which puts the margin back.

Scan chain ends
---------------

The floorplan check found chain 7 ending on ``u_ring_node.out_frame[2]``,
which is loaded from the held word of the ``clk`` side. The stitch stage
only kept synchronizer stages off the chain ends. It now asks, for every
scan flop, whether anything before its D (through any depth of logic,
back to registers, SRAMs and ports) lies in another clock domain or is an
asynchronous input. If the nearest-neighbour order ends on such a flop, the
flop nearest the tail that takes no crossing moves to the end. The chains
keep their strips, their clocks and their counts::

    Scan flops that take a crossing: 427
    Scan chain 5 ends on g_engine\[2\].u_engine.u_update.s2_group\[0\]$_DFFE_PP_, 12 flops behind it take a crossing
    Scan chain 7 ends on u_ring_node.cross_data\[6\]$_DFFE_PP_, 0 flops behind it take a crossing

The 427 are the ``u_regs`` words written from the ring node's ``cross_*``
registers, ``u_ring_node.read_data`` on the ``clk`` side and
``u_ring_node.out_frame`` on the ``ring_clk`` side.

The rerun also showed that the synchronizer query had missed
``u_ring_node.u_sync_clk_up``. Synthesis now drives the ``clk`` reset into
it through three inverters, and the query counted each inverter as a cell
of its two-cell cone. Both stages became scan flops on chain 7. Buffers
and inverters no longer count, and the query again finds all 16 stages:
chain 7 now holds 96 flops, against 98 before. The scan shift simulation
of the final netlist passes on all eight chains.

Floorplan check
---------------

Repair had put a CKINVDCx20 and another inverter on chain 2, and the
check reported a break after 390 flops, because it knew only cells named
BUF, INV and HB. A buffer or an inverter is now any cell with one signal
input and one signal output, and inverters are counted, so a pair passes
and an odd count is reported as such. The check's crossing test uses the
same full cone as the stitch stage, and an SRAM's outputs take the clock of
its ``clk`` or ``rclk`` pin.

Utilization counted the fillers of the finished core and read 95.1%.
Fillers (class ``CORE SPACER``) are now left out, and the finished core
reads 54.5% (3,191 um2 of cells and taps, 5,511 um2 of SRAMs). The check
also fails two SRAMs whose edges stand closer than the spacing of their
obstructions without touching. The bad case holds each of these faults,
and a chain through a CKINVDCx20 pair that must pass.

Stage figures
-------------

Slacks are in ps at the worst corner and mode, on the stage's own
estimate: placement wires for ``stitch`` and ``cts``, global routes for
the repaired global route, and extraction with the kit's rules from
``route`` on. Latency is the early to late network latency of ``clk`` at
SS with derates, over all flops and SRAM clock pins. Cell area counts
standard cells and taps, without SRAMs or fillers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router markers
     - cell area (um2)
     - utilization
     - clk latency SS (ps)
     - hold cells
   * - stitch (ideal clocks)
     - +24.6
     - 0
     - not timed
     -
     -
     - 3,013
     - 53%
     - 0
     - 0
   * - cts
     - +39.0
     - 0
     - +10.0
     -
     -
     - 3,127
     - 54%
     - 235 to 297
     - 566, 1.32%
   * - global route, repaired
     - +50.1
     - 0
     - +10.2
     - 0
     -
     - 3,174
     - 54%
     -
     -
   * - route, extracted
     - +46.8
     - 0
     - -0.6
     -
     - 0
     - 3,174
     - 54%
     - 220 to 287
     - 824, 1.80%
   * - eco, extracted
     - +46.8
     - 0
     - +15.5
     -
     - 0
     - 3,191
     - 54%
     - 220 to 287
     - 1,176, 2.46%
   * - finish
     - +46.8
     - 0
     - +15.5
     -
     - 0
     - 3,191
     - 54%
     - 220 to 287
     - 1,176, 2.46%

Sign-off's own timing of ``final.def`` reads +52.0 ps of setup slack (an
estimate, since its worst path starts at a weight bank, ``runs/sram_paths.rst``) and
+15.0 ps of hold slack over both modes and all three corners (+38.2 and
+14.3 ps before).

Clock tree
----------

The ``clk`` tree has a BUFx12f root at the west pin and BUFx4 to BUFx12f
cells below it, on M5 wire values, with a skew bound of 30 ps. The tree
builder reported it as::

    [INFO CTS-0901]  Latency 266.5 - 283.3 ps, skew 16.8 ps, largest slew at a register 45.0 ps, wire 7594 um
    [INFO CTS-0901]  Latency 178.0 - 181.1 ps, skew 3.0 ps, largest slew at a register 29.3 ps, wire 391 um

The first line is ``clk`` (3,964 sinks), the second ``ring_clk`` (105).
After routing, the mean arrival at the flops is 247.4 ps at SS and 136.1 ps
at FF, inside the 300 ps of the plan, and the 16 SRAM clock pins lie
between 2.3 ps before and 7.7 ps after that mean.

We first took the SRAM clock pins off ``clk`` before the tree was built and
hung each on the flop leaf nearest to it afterwards. The leaves then drove
up to three SRAM pins each over as much as 53 um of wire, and the SRAMs were
clocked 130 ps after their flops::

    14   87.4  247.7   78.2 1455.9 ^ clkbuf_leaf_164_clk/Y (BUFx6f_ASAP7_75t_R)
              234.5   64.3 1520.3 ^ g_engine[0].u_engine.u_bank.u_macro/clk (fakeram_256x64)

The layout tool's tree builder does not put the SRAMs on a tree of their
own: left on the net, every SRAM clock pin gets its own leaf buffer on the
register tree, balanced with the flops. That is what the stage does now.

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - SRAM arrival
     - hold cells after cts
     - setup WNS after cts (ps)
   * - hung on flop leaves after the tree
     - 130 ps after the flops
     - 877
     - +4.6
   * - left on ``clk`` for the tree builder
     - inside the flops' spread
     - 673
     - +30.0

Both rows come from the same trial script on the same placement, before
port buffers and the shift mode were added to the stage.

Hold and the shift mode
-----------------------

Hold is repaired to 10 ps past zero, with the HB delay cells freed for it,
at the tree, on the global routes and once more on the extracted wires in
the ``eco`` stage. Every SRAM input needs about 50 ps (the SRAM views ask
50 ps of hold), and two HB cells at one input are common. The hold cells
take 76.2 um2, 2.46% of the cell area, against the limit of 8%
(``make check-hold``).

The first sign-off run failed hold in the shift mode only::

    fail hold/shift/FF: -0.011538 ns (at least 0), u_ring_node.cross_data[1]$_DFFE_PP_/QN to u_regs.th_base[3][1]$_SDFFE_PP0P_/D; 10 of 9428 endpoints miss

In shift both clocks run in phase, so the ring node's words into ``clk``
are timed for hold, and ``ring_clk`` reaches its flops about 35 ps before
``clk``. The functional constraints leave those paths out of hold, so the
flow never saw them. Every stage behind the tree now times the shift mode
in two scenes of its own, and repair sees both modes.

The same run found a hold cell (HB1) driving an SRAM address pin through
17 fF at a slew of 391 ps against 320 ps, and ``ring_out_ready`` without a
port buffer, because setup repair had taken out the one placement buffer on
it. Slews are now repaired again behind hold repair, and setup repair keeps
the buffers that it finds.

Routing
-------

Global routing runs on M2 to M5 with 10% of M2 and M4 and 30% of M3 and M5
held back. Only M2 and M4 run east-west, and every such wire inside an SRAM
row has to use the band or the margin rows, so those two layers keep most
of their tracks. The route ends with no overflow, and 212 gcell edges
exceed the reduced capacity (116 after repair), all with free tracks. The
tightest spot is the mouth of the second engine's channel, under the north
weight bank::

    [INFO GRT-9011] Tightest area (100.3, 68.4) (102.6, 70.7) um: 120% of what detailed routing can fill; 3.6% of the die is above 100%.

Detailed routing now ends after 9 rounds with no marker. The previous
layout kept 8, all of them between the obstructions of two SRAMs that the
floorplan had put back to back 10 and 20 nm apart, on M1 to M4, where no
wire runs::

    violation type: Metal Spacing
    	srcs: inst:g_engine\[0\].u_engine.u_bank.u_macro inst:u_fanin.u_entry.u_macro
    	bbox = (50.1460, 68.7000) - (50.1660, 110.7000) on Layer M4

The SRAMs' obstructions fill their outlines on M1 to M4 (the register
files' M4 stands 0.1 um in from their edges), and M4 asks 72 nm between
wide shapes. The floorplan now sets each weight bank at least 72 nm
behind the SRAM at its back, on the site grid, which gives 74 nm behind
the entry tables and 118 nm behind the state memories. The engine
channels lose the same amount and are 22.17 to 22.32 um wide. Any router
marker now fails the stage, and the floorplan check fails SRAMs that stand
closer than 72 nm without touching. ASAP7 has no antenna rules, so the
antenna repair finds nothing.

Three things stopped the first attempts.

* The router found no access point on any pin of the two north state
  memories (DRT-0073, 416 pins). A block's pins are reached on M4 tracks
  only, and a 28 um memory flush with the north edge has its pins 16 nm off
  them. The floorplan now sets such a macro 32 nm low, and the floorplan
  check allows a macro up to one M4 pitch below the north edge.
* Before that cause was found, the M5 strap offset was moved from 1.2 to
  3.951 um, which keeps every strap pair 1.8 um clear of every SRAM pin
  face. The change did not cure the access points, but the vias under the
  straps no longer stand 0.2 um in front of the pins of the east state
  memories and the second weight bank, so it was kept.
* With M1 open to signal wires, the router left M1 jogs over cell pins,
  and sign-off's DRC found one in its sampled windows::

      fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (98.72, 65.47)

  Wires now run on M2 to M5, and M1 only reaches the pins, as in the kit's
  own flow. ``final.def`` has no M1 wire segment.

Views
-----

The views are written from ``final.odb`` and ``final.spef`` with the
propagated, routed clock tree, one corner a session, from a copy of the
constraints without ``set_driving_cell`` and ``set_timing_derate``. The
cluster puts its own 5% derate on each whole arc.

.. list-table::
   :header-rows: 1

   * - view
     - setup slack (ps)
     - hold slack (ps)
     - clk latency (ps)
     - ev_in_valid setup / hold at the smallest slew (ps)
   * - ``ncc_core_slow.lib`` (SS)
     - +110.5
     - +52.6
     - 222 to 262
     - 300.0 / 100.8
   * - ``ncc_core_typical.lib`` (TT)
     - +203.4
     - +33.1
     - 158 to 187
     -
   * - ``ncc_core_fast.lib`` (FF)
     - +247.3
     - +19.0
     - 122 to 146
     -

The views of the previous run read +95.7, +261.7 and +329.1 ps of setup
slack and 165.2 / 118.6 ps at ``ev_in_valid``. The setup time at
``ev_in_valid`` rose by 135 ps in this run, and we have not yet traced
why. With the spine's 300 ps in front of it, the pin still has about
575 ps to spare in a cycle of 1,176 ps, but the flat timing of the
cluster should look at it.

With the tree in the model, an input's setup and hold now count from the
``clk`` pin of the core and carry its insertion delay. The abstract is
144.99 x 111.24 um with 249 signal pins on M4 at the west edge and VDD and
VSS on the M5 straps.

Sign-off
--------

The full run on the first routed layout (``signoff run
signoff/ncc_core.toml``) ended ``SIGNOFF FAIL``, with 20 checks passed.
The slack, electrical and DRC faults found then were mended in the flow.
On the present layout, a run of the logic, timing, layout and decks groups
(``--only logic,timing,layout,decks``) passes 19 checks and leaves power
and IR open::

    SIGNOFF PARTIAL ncc_core (not signed off): 19 passed; open: power, ir; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result on the present layout
     - cause
   * - crossings
     - passes, 5 of 5
     -
   * - slack
     - passes, +52.0 ps setup and +15.0 ps hold
     -
   * - drc
     - passes on 36 of the die's 180 windows
     -
   * - power, IR
     - not measured
     - the workload stops on the final netlist
   * - bench, coverage, mutants, gatesim
     - not run here
     - the testbench is being changed
   * - record
     - no row in ``runs/signoff.csv``
     - no run recorded yet

The workload stops at the bench's check that ring outputs hold between
``ring_clk`` edges::

    ERROR at 3137.000 ns, cycle 2668: ring outputs changed between edges: 2007b -> 20079

The bench counts ``scan_out`` among the ring outputs. In the RTL those
ports are tied low, but in the layout chains 0 to 6 end on ``clk`` flops,
whose last bit moves with ``clk`` in the functional mode (the low byte
above is ``scan_out``, and bit 1 changes). The check must leave
``scan_out[6:0]`` out, or time them on ``clk``. Until then the workload
does not finish on the final netlist, and sign-off measures neither power
nor IR drop. On the previous layout, a scratch copy of the project whose
bench compares only ``scan_out[7]`` among the ring outputs gave 54.7 mW at
TT (49.9 mW in the SRAMs) and a drop of 0.79% on VDD and 0.75% on VSS,
against 1.0%. That run was not repeated on this layout.

Not checked
-----------

Power and IR drop were not measured on this layout, and the function group
(bench, coverage, mutants, gate-level runs) was not run, for the reasons
above. The DRC deck samples 36 of the die's 180 windows, so markers in the
others are unseen. Flat timing with the cluster and the clock figures at
the cluster pin belong to the project's own checks and were not run. The
floorplan check does not yet look for synchronizer stages inside a chain,
only at its end.
