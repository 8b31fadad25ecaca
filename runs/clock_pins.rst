Flat clock check over every SRAM clock pin
==========================================

The requirements hold the cluster pin to any flop or SRAM clock to 595 ps
and the skew over the cluster to 100 ps. The flat clock check
(``make check-clocks``: ``checks/flat_timing.tcl`` writes the sessions,
``checks/flat_check.py clocks`` judges them) holds both, with the tap
spread and, in 3.0, the taps' latest arrival.

What the check reads
--------------------

Until 7334125 the session took its sinks from the register list
(``all_registers -clock_pins``), which gives one of the two clock pins
(``rclk``, ``wclk``) of each state memory (``fakeregfile_64x64``). The
check therefore read 96 of the cluster's 128 SRAM clock pins with four
engines (1.0 to 2.0) and 128 of 176 in 3.0, and its sink count expected
exactly that many, so a missing pin could not show.

Since 7334125 the session takes the SRAM clock pins from the macros
themselves, every input pin of a macro that a clock reaches, joins them to
the register list and writes their number. The check fails unless every
one of them has a ``clk`` arrival and their number is 128, or 176 with six
engines. The latest arrival and the skew are taken over all of them.

Its self-test (``make check-clocks-selftest``) gained two bad inputs:

- ``tests/cases/clock_second_pin``: eight cores whose state memory takes
  its write clock behind more delay cells than its read clock and the
  core's flop (the netlist is written by ``make_core.py`` in that folder).
  The session script times it at SS and FF. The check before 7334125,
  given the 8 SRAM clock pins that it read, passed it: latest sink 560.5
  ps at SS, skew 0.0 ps. The check now fails on ``clock_latency: 618.2 ps
  to u_core_l0/u_state/wclk at SS, limit 595``.
- the sessions of ``clock_skewed_tap`` with one more macro clock pin than
  were timed: ``clock_sinks: 96 SRAM clock pins timed on clk at SS, of 97
  on the macros``.

Runs on every release's layout
------------------------------

The layouts of 1.0, 1.1, 1.2, 2.0 and the six-engine first pass were
rebuilt from committed files on the integration build at ec8fdfb (no input
of a layout has changed since), and ``signoff run --only slack`` was run on
each level. Every slack equals its release run's: core and cluster setup
and hold +52.0 / +11.7 and +174.2 / +13.0 ps in 1.0, +11.6 / +12.7 and
+174.2 / +13.0 ps in 1.1, +11.2 / +12.7 and +174.2 / +13.0 ps in 1.2,
+33.1 / +14.7 and +56.6 / +12.0 ps in 2.0, and +125.2 / +13.7 and
+130.7 / +15.3 ps in 3.0 (the 1.x core setup figures are estimates,
``runs/sram_paths.rst``). Each release's own checks then ran on those
sign-off runs with the check of 7334125: ``make own-checks``,
``own-checks-eco1``, ``own-checks-eco2``, ``own-checks-1ghz`` and
``own-checks-6e``.

.. list-table:: Flat clock check at 7334125 (ps from the cluster pin, late arrivals; SS / FF)
   :header-rows: 1

   * - release
     - sinks on ``clk``
     - SRAM clock pins
     - tap spread
     - latest pin
     - skew
     - latest SRAM clock pin
     - largest ``wclk`` to ``rclk`` gap
   * - 1.0
     - 35,501 (32 more)
     - 128
     - 1.4 / 1.6
     - 566.9 / 345.4
     - 30.2 / 37.8
     - 562.3 / 342.4
     - 0.60 / 0.46
   * - 1.1
     - 35,621 (32 more)
     - 128
     - 1.4 / 1.6
     - 568.3 / 347.3
     - 31.6 / 39.6
     - 563.5 / 343.4
     - 0.60 / 0.46
   * - 1.2
     - 35,621 (32 more)
     - 128
     - 1.4 / 1.6
     - 568.2 / 347.3
     - 31.5 / 39.6
     - 564.2 / 343.8
     - 0.60 / 0.46
   * - 2.0
     - 35,693 (32 more)
     - 128
     - 1.8 / 1.5
     - 578.3 / 352.9
     - 26.9 / 40.8
     - 573.9 / 352.9
     - 0.68 / 0.61
   * - 3.0, first pass
     - 42,397 (48 more)
     - 176
     - 6.6 / 5.1
     - 582.1 / 358.7
     - 40.4 / 49.0
     - 579.0 / 356.8
     - 0.52 / 0.45

Every figure that a release's record gives is the same here, so reading
the second pins moved none: the latest pin at SS is a flop in every release, and the
second clock pin of each state memory lies within 0.7 ps of the first.
The check passes at every release. Every other own check passed at 1.0,
1.1 and 1.2. At 2.0 and 3.0 every own check passed but the IR sum
(``check-ir-1ghz``, ``check-ir-6e``), which needs the cluster's IR drop of a
whole sign-off run and found none in a slack-only run ("charged its cores
no power"); the whole runs below give it.

On 1.0 the session of 7334125 was compared with that of the script before
it, both run on the same sign-off extraction at SS and FF: the sink lists
differ only by the 32 ``wclk`` pins, and every slack, crossing and tap line
is the same. The flat timing check counts the core's port budgets from the
mean clock arrival over the core's clock sinks, which now hold the four
write clocks of a core as well (3,969 pins instead of 3,965): the mean
moved by 0.004 ps at SS and 0.002 ps at FF, and every port margin is the
recorded one to 0.1 ps (least 6.5 ps in 1.x, 5.1 ps in 2.0, 9.5 ps in
3.0).

Whole runs
----------

Then, one at a time on the same build at c0f6922 (the later commits change
only records):

- ``make signoff-1ghz``: exit 0 in 22 min 41 s. ``SIGNOFF PASS`` at
  ``ncc_core_1ghz`` (29 checks) and ``ncc_cluster_1ghz`` (30), every own
  check passes, the IR sum among them (1.13% VDD, 1.11% VSS, estimates, as
  recorded). ``make handoff-1ghz`` (5 min 26 s) wrote
  ``build/handoff_2_0``, whose ``reports/clock_pins.csv`` lists all 128
  SRAM clock pins, 16 a core, and whose clock report gives the figures
  above.
- ``make signoff-eco2``: exit 0 in 20 min 24 s. ``SIGNOFF PASS`` at
  ``ncc_core_eco2`` (30) and ``ncc_cluster_eco2`` (30), every own check
  passes. ``make handoff-eco2`` (5 min 47 s) wrote ``build/handoff_1_2``
  with the 128 pins.
- ``make signoff-6e``: 24 min 31 s, exit 2 as at 3b3bfd8.
  ``ncc_core_6e`` passed 28 checks and failed only its die-area goal
  (20,622 against 20,385 um2), ``ncc_cluster_6e`` passed 29 and failed
  only ``levels``. Every own check passes: the flat clock check over the
  176 SRAM clock pins, the IR sum (0.929% VDD and 0.945% VSS over both
  levels, estimates), and the core's clock share check and its self-test.

The 1.0 and 1.1 hand-offs were not written again; the clock pin lists that
their earlier runs wrote hold one clock pin of each state memory, and their
figures are those above.
