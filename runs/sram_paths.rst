Timing of the SRAM paths
========================

The kit has views of the SRAMs at the typical corner only (0.7 V, 25 C).
Sign-off times the SRAMs at SS and FF with those views, under the 10%
derate that the core constraints put on them in place of the 5% of the
other cells, and its slack check says so in a note ("paths that touch
fakeram7_128x64, fakeram7_256x32, fakeram_256x64 and 1 more are estimates:
the timing views are typical only"). An SRAM whose delays scaled between
corners as the kit's cells do would deliver its read data tens of
picoseconds later at SS and earlier at FF than timed, and no figure here
measures that margin. A slack
whose worst path starts or ends at an SRAM pin is therefore an estimate,
and so is the least slack of the SRAM paths of a level.

Which figures rest on such paths
--------------------------------

The layouts of every release were rebuilt on the integration build from
the committed flows at 440224f, and ``signoff run --only slack`` was run on
each level into a folder of its own. Its slacks equal those of the release
runs to the last digit at every level. ``python3 flow/handoff/handoff.py
slack-basis LEVEL FOLDER`` read sign-off's own list of path ends
(``timing/MODE/CORNER/sta.tsv``) of each run, checked that its least slack
is the run's figure, and marked the worst paths that start or end at an
SRAM instance of sign-off's netlist. The flat sessions of the own checks
were run on the same sign-off runs of both levels and gave the flat figures
of the release records; their worst paths were read from the sessions. The
3.0 figures come from ``make signoff-6e`` at 440224f (``runs/six_engines.rst``).

.. list-table:: Worst setup (SS) and hold (FF) slack, and the least slack of the SRAM paths (ps)
   :header-rows: 1

   * - release
     - level
     - setup, worst path
     - hold, worst path
     - SRAM paths, setup / hold (estimates)
   * - 1.0
     - core
     - +52.0 (estimate), weight bank 3's read data into ``sw_word[43]``
     - +11.7, ``mir_tx_credit[3]`` into ``u_mirror_tx.credit[3]``
     - +52.0 / +21.8
   * - 1.0
     - flat
     - +51.1 (estimate), the same path in ``u_core_r3``
     - +12.7, a scan shift path in ``u_fanout`` (``u_core_l0``)
     -
   * - 1.1
     - core
     - +11.6 (estimate), weight bank 3's read data into
       ``u_regs.sat_accumulate[3]``
     - +12.7, a scan shift path in ``u_fanout``
     - +11.6 / +21.6
   * - 1.1
     - flat
     - +10.8 (estimate), the same path in ``u_core_r3``
     - +12.7, the same path in ``u_core_l0``
     -
   * - 1.2
     - core
     - +11.2 (estimate), weight bank 3's read data into
       ``u_regs.sat_accumulate[3]``
     - +12.7, a scan shift path in ``u_fanout``
     - +11.2 / +21.7
   * - 1.2
     - flat
     - +10.5 (estimate), the same path in ``u_core_l1``
     - +12.7, the same path in ``u_core_l0``
     -
   * - 2.0
     - core
     - +33.1, ``ev_out_ready`` into ``u_fanout.queue_count[2]``
     - +14.7, a scan shift path in engine 3
     - +84.6 / +22.7
   * - 2.0
     - flat
     - +46.2, ``s2_threshold[4]`` into ``sw_word[18]`` in engine 2
       (``u_core_r0``)
     - +12.0, a scan shift path in the router
     -
   * - 3.0
     - core
     - +125.2, ``ev_out_ready`` into ``u_fanout.queue_count[2]``
     - +13.7, a scan shift path in ``u_fanout``
     - +149.3 / +23.3
   * - 3.0
     - flat
     - +119.9, ``acc_lane[0]`` into ``sw_word[43]`` in engine 1
       (``u_core_l0``)
     - +13.7, the same path in ``u_core_l0``
     -

The cluster level times each core by its Liberty view, so none of its paths
starts or ends at an SRAM, and its figures (+174.2 and +13.0 ps in 1.x,
+56.6 and +12.0 ps in 2.0, +130.7 and +15.3 ps in 3.0) are sign-off
figures. The least SRAM slacks of the core lie at SS for setup, on the
weight banks' and state memories' read data into the engines, and at FF
for hold, on the write data into a state memory. The flat sessions give
only their worst path each, so no least SRAM slack is listed for them.

In 1.x the core's setup margin rests on an SRAM path: 15 of the 20 worst
setup paths of 1.0 and 13 of 20 in 1.1 and 1.2 start at an SRAM.
In 2.0 and 3.0 the worst setup and hold paths have no SRAM, but the SRAM
paths keep only 51.5 and 24.1 ps more setup slack than the worst path, and
8.0 and 9.6 ps more hold slack, which is less than the SRAM's own
variation between corners may take.

What this does not cover
------------------------

- Of the hand-offs, those of 2.0 and 1.2 were written again with the
  marking, on the integration build at 42a04c1: ``make signoff-1ghz``
  (``SIGNOFF PASS`` at both levels, every own check passing, 21 min 32 s)
  then ``make handoff-1ghz`` (5 min 1 s), and ``make signoff-eco2``
  (``SIGNOFF PASS`` at both levels, every own check passing, 20 min 21 s)
  then ``make handoff-eco2`` (5 min 52 s). The 1.0 and 1.1 hand-offs were
  not written again; the same code writes them.
- No SS or FF view of the SRAMs exists in the kit, so no figure here
  bounds the real margin of an SRAM path, and no derate study was made.

The 1.2 hand-off's timing report (``reports/timing.rpt``) reads::

    ncc_core: sign-off verdict PASS
    mode   corner              setup               hold   SRAM setup    SRAM hold
    func   SS       +11.2 (estimate)              +33.0        +11.2       +108.8
    func   FF                 +260.2              +12.7       +408.0        +21.7
    ...
      func  SS  setup   +10.5 (estimate)  u_core_l1/g_engine[3].u_engine.u_bank.u_macro/rd_out[0] -> u_core_l1/u_regs.sat_accumulate[3]$_SDFF_PP0_/D

and the 2.0 integration note's figures::

    setup slack, worst of func and shift at SS, TT and FF    +33.1 ps         +56.6 ps
    hold slack, worst of the same                            +14.7 ps         +12.0 ps
    least setup and hold slack of the SRAM paths (estimates) +84.6 / +22.7 ps none / none
