Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading
of the plan added cases R2-1 to R2-5, and the protocol models added M-1 and
M-2. The change of release 1.1 (saturation flags, made as an ECO on the
released layout) had a review of its own, E-1 to E-5 in the second table.
Release 1.2 has two more tables: R4-1 to R4-4 from the review of release
1.1, and M-1 to M-4 from the review of the 1.2 change (numbered apart from
the protocol models' M-1 and M-2). Release 1.2.1 fixes R5-1, found when
release 1.2 landed, and S-1 to S-4 come from the review of the plan of
release 2.0, the 1 GHz speed grade. D-1 to D-5 come from the review of the
plan of release 3.0, the six-engine derivative. Each row gives the failing case, its
severity, the fix now in the Interface specification or the design plan, and
the test or run that covers it. Bench runs are named as ``level:run``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Engine 0 gets neurons 5, 9, 5 in three cycles. The third read meets the
       first write on one edge and returns the old word, and forwarding only
       from the item just ahead drops the first weight.
     - high
     - The accumulate stage compares with the state-write stage and with the
       word written one cycle earlier, and takes the younger match. Sweep
       writes, mirror words and table writes join the compare. The state
       memory model returns the old word.
     - ncc_core:forwarding (distances 1, 2, 3, local and mirror, across
       the sweep); model/core_pipeline.m
   * - DR-2
     - During fan-out walks, a table read at r1 needs ``ev_out``, which is
       full of r1's own walk; r1's input stops, the distributor waits, the
       router's local input stops, and the merge never drains r1.
     - high
     - A one-entry response register beside the output queue, so input
       never waits on output. One read outstanding per core; a read that
       finds the register busy is dropped and counted.
     - ncc_core:table_reads, ncc_cluster:read_walk
   * - DR-3
     - Markers were not credited, so the link stopped after four steps; two
       partners sending partner-bound items both filled their queues behind
       stalled engines; four credits did not cover the six-cycle loop.
     - high
     - Every word taken off the queue counts, markers included. Credits are
       reserved before issue, received words take the engine slot first,
       and the queue and credits are eight.
     - ncc_core:mirror_credits, ncc_cluster:mirror;
       model/step_protocol.m
   * - DR-4
     - Source (0,0), region x 2..3, y 2..3: XY to (2,2) then needs an X hop
       after Y hops to reach (3,2) and (3,3), which breaks the deadlock
       argument.
     - high
     - Dimension-ordered tree: copies along the source's row in X into every
       column of the region, then Y in each column.
     - ncc_cluster:multicast
   * - DR-5
     - A ring frame in the first ring cycle after reset reaches a node still
       held in reset; a ring reset just after a crossing request cleared the
       data that the clk side was about to write.
     - high
     - Valid and ready on every ring hop, ready low in reset and while the
       crossing is busy; the crossing's address and data registers are not
       reset.
     - ncc_core:ring_resets, ncc_cluster:ring_reset
   * - DR-6
     - Spikes between cores of one cluster never cross its ports, so the host
       cannot tell when a step's spikes have all been accepted.
     - high
     - Idle flags and packet counters on every ring node, with a stated
       host contract (two equal reads of all nine nodes).
     - ncc_cluster:tick (ticks on status, an early tick counted);
       model/step_protocol.m
   * - DR-7
     - The second half of a table write to bank word 17 arrives while earlier
       spikes still read the bank, and either steals a cycle or changes a
       weight that an earlier spike reads.
     - medium
     - Table writes go down the pipeline in order with the spikes and take
       their engine's weight-read or state-write slot for one cycle.
     - ncc_core:table_writes
   * - DR-8
     - An outline sized from synthesized area, (3,700 + 5,510) / 0.56, reads
       59 to 63% once scan, the tree and repair are in.
     - medium
     - The outline is sized from the projected routed area, 165 x 110 um,
       and frozen from the first routed run.
     - floorplan check; routed utilization 54.5% (runs/ncc_core_route.rst)
   * - DR-9
     - About 1,100 SRAM inputs need 50 ps of hold; buffers alone pass the 8%
       hold-buffer limit.
     - medium
     - HB delay cells allowed for hold repair, state memory mask tied in the
       wrapper, hold area carried in the outline.
     - hold-buffer share script: 2.46% of the routed core
       (runs/ncc_core_route.rst)
   * - DR-10
     - One feed point a bump at 50 um scales to 1.7 to 1.9% against the
       cluster's 1.5%.
     - medium
     - Bumps given as feed points over the pad footprint; the pitch chosen
       for about 1.2%.
     - sign-off IR at the cluster: 0.39% (runs/ncc_cluster_route.rst)
   * - DR-11
     - With five or six engines a core has 320 or 384 neurons against a
       256-word fan-out directory, and one item per engine no longer fits
       64 bits.
     - low
     - Types 2 and 3 drive every engine from one entry; types 0 and 1 carry
       four items; neurons at 256 and above are readout only.
     - ncc_core:fanin and ncc_core:neuron_models at NUM_ENGINES 4
   * - DR-12
     - rst_n between the two halves of a table write pairs the second half
       with a cleared first half.
     - low
     - Halves are paired by the half bit, select and address; an unpaired
       half is dropped and counted.
     - ncc_core:write_halves (reset between halves)
   * - DR-13
     - A reset pulse shorter than a cycle is seen by one level's
       synchronizer and missed by another, and the partners' counts diverge.
     - low
     - Synchronizers assert at once and release synchronously, so every
       level sees every pulse.
     - ncc_core:short_reset, ncc_cluster:reset
   * - R2-1
     - rst_n falls just before an edge; the synchronizer's output reaches the
       synchronous reset of thousands of flops with no timing relation to
       clk, and a state write can keep its enable while some address bits are
       already cleared.
     - high
     - Two plain flops after each synchronizer; only their timed output
       resets the logic, so assertion and release are both synchronous and
       timed by sign-off.
     - sign-off crossings (the raw reset reaches only synchronizers) and
       timing of the reset nets; ncc_core:resets_stalls
   * - R2-2
     - Spine registers at 550 ps of insertion leave 61 ps on a mesh output
       path if the 530 ps output delay counts from the clk pin.
     - none
     - The case does not hold: the budgets count from the mean clock
       arrival at the port registers, which the adjacent cluster shares.
       About 28 ps of OCV on the launch leg remains. The mesh output
       registers are placed beside their pins all the same.
     - sign-off slack of the mesh ports with the built clock tree
   * - R2-3
     - A fan-out table write reaches the head of the queue during the walk;
       holding it until the walk ends can deadlock the cluster, and writing
       at once makes packets depend on network delay.
     - medium
     - Fan-out table accesses take the table's port ahead of the walk and
       never wait for it; the host writes these tables only while the walk
       is done.
     - ncc_core:step_protocol (fan-out table writes during the walk)
   * - R2-4
     - A table write at the head, a spike of p behind it, and the partner's
       marker arrive; the core ends p and later drops the spike as late.
     - medium
     - The partner's marker ends p only when no spike of p is in the input
       register or anywhere in the queue; table packets ahead are processed
       first.
     - ncc_core:step_protocol (the partner's marker while a table write
       and a spike of p wait)
   * - R2-5
     - A ring node accepts a write while its clk domain is in reset, and the
       register ends with either value.
     - medium
     - The node holds ready low while the clk domain is in reset; a write
       already accepted is performed once after the reset. The bench then
       showed a reset that begins just after the write is performed, while
       its acknowledge is still crossing, clearing the register; the node
       now performs such a write again.
     - ncc_core:ring_resets (no bytes taken while the clk domain is in
       reset; ring write across rst_n performed after reset)
   * - M-1
     - The host ticks l0 once l0 alone has all its spikes of p; l0's marker
       then ends r0's step by rule 3 while r0's last spike of p is still in
       the distributor, and that spike is dropped as late.
     - high
     - The host contract asks for a quiescent cluster (every core has every
       spike of p) before the tick for p.
     - model/step_protocol.m with TICK_EACH_CORE;
       ncc_cluster:m1_core_tick (r0's last spike waits in the distributor
       while l0 alone is ticked, and is dropped and counted in ERR_LATE)
   * - M-2
     - An early tick while a fan-out walk runs: a core ends its step, its
       sweep waits for its walk, and the walk's packets wait for that core's
       input, so the cluster stops.
     - medium
     - None in the design: the host contract forbids the early tick, and
       the specification states that an early tick can stop the cluster
       until a clk reset.
     - model/step_protocol.m with EARLY_TICK;
       ncc_cluster:m2_early_tick (no progress for 4,000 cycles after the
       early tick, then a clk reset and a step under the contract)

Release 1.1
-----------

The change request was read against the requirements, the released
specification, RTL and flow, and the sign-off command's notes on ECOs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The reference model and bench serve 1.0 and 1.1 alike. The 1.0 bench
       reads 0x0A as an address with no register after every test, and
       several tests saturate, so a model that returns flags fails the
       unchanged 1.0 RTL.
     - medium
     - The model and bench changes are a patch in ``eco/`` that only the 1.1
       sources get; 0x0A leaves the 1.1 bench's list of empty addresses.
     - 1.0 design and bench runs on the 1.0 sources (release 1.1 run);
       ncc_core_eco1 and ncc_cluster_eco1 bench runs on the patched copy
   * - E-2
     - A clamp in the cycle of the clearing write cannot be aimed at from
       the ports: the write's cycle follows the ring synchronizer, and the
       model works on packets.
     - medium
     - The specification states the outcome at the ports (a clamp from a
       packet or mirror word accepted after the write's acknowledge is
       always reported, earlier ones are free) and that a read and a write
       offered at the same phase never both miss a clamp. The bench asserts
       the latter over 16 spike offsets.
     - ncc_core_eco1:table_reads,sat_priority;
       ncc_core_eco1:short_reset,sat_clearing; ``make eco1-priority-selftest``
       (the assertion fails on a copy whose write wins)
   * - E-3
     - A copied cone's flop lands on the root clock net at the pin, about
       250 ps ahead of the other flops at SS, which breaks setup from the
       accumulate stage and hold into the read path; a tree run instead
       rebuffers the tree and moves the insertion delay that the spine's
       leaf chains are balanced to.
     - high
     - No tree run. Each new flop hangs on an existing leaf near the core's
       mean latency, SAT has no enable (no clock gate), and the 1.0 and 1.1
       latencies are compared before the cluster run.
     - ncc_core_eco1 frozen (clock tree) and slack; the core ECO's clock
       report; own checks on the 1.1 build (latency, skew, flat hold)
   * - E-4
     - Both released databases are filled, so spares replace filler, which
       the frozen placement check counts; the incremental router moves
       neighbours and the spine's clock trunks.
     - medium
     - Spares go on filler space and the fillers they replace are listed by
       the ECO stages. The cluster's tie nets are routed in a copy of the
       layout in which every other net is special wiring, and the H-tree's
       layers are frozen.
     - ncc_cluster_eco1 frozen (netlist, placement, clock tree, M6, M7, V6,
       V7); ``make eco1-compare-selftest``
   * - E-5
     - A clearing write acknowledged just before a short ``rst_n`` is
       performed again after the reset, as the specification requires, and
       would erase clamps made after the reset.
     - medium
     - A write to SAT in the first 64 cycles after the internal reset ends
       leaves SAT alone (the window is derived from the ring node's timing
       in the specification).
     - ncc_core_eco1:short_reset,sat_clearing (clamps from mirror words just
       after the release survive the repeated write). The ports show only
       part of the window's length, see the release 1.1 record.

Release 1.2
-----------

Release 1.1 was reviewed once it was signed off, and the four findings
below are fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - No committed picture shows a 1.1 layout, so the ECO's cells and the
       spare sets cannot be seen.
     - low
     - Pictures of the 1.1 and 1.2 cores with the ECO's cells and every
       spare set marked, free and used told apart, and of the spine with
       its sets, made by a script from the databases. The README names the
       release of its picture.
     - ``runs/ncc_core_1_1_spares.png``, ``runs/ncc_core_1_2_spares.png``,
       ``runs/ncc_cluster_spine_spares.png``
   * - R4-2
     - The 1.1 core's cells bar was lowered from 2,300 to 900 after the
       copy had been placed. A bar moved after the run that it judges shows
       nothing.
     - medium
     - A goal is the plan's figure, committed before the layout run that it
       judges, and a miss is recorded as a miss. The 1.2 bars (no cell
       added, removed, resized or moved; nets at most the patch's 23 plus
       30 neighbours) were committed before the route run.
     - commit history of the 1.2 configurations; the 1.1 record states the
       change of bar
   * - R4-3
     - The 1.1 bench cannot tell a window of 33 to 63 cycles after a clk
       reset from one of 64: its SAT writes are performed about 9 cycles
       after the reset or after 72 or more.
     - medium
     - A case at the ports: clamps by mirror words and a sweep right after
       ``rst_n`` rises, then a read and a write of ones offered with the
       same timing, bounded from the ports to 39 to 59 cycles after the
       internal reset ends. SAT must keep every bit, and a later write must
       clear.
     - ncc_core_eco2:forwarding,sat_window; ``make eco2-window-selftest``
       (fails on a copy with a 32-cycle window). A window of 50 to 63
       cycles is still not caught.
   * - R4-4
     - The 1.1 record gave 2,387 rerouted nets as 1,783 moved plus 653 new,
       which is 2,436.
     - low
     - Sign-off's 2,387 is right: it counts a new net only where it has
       wiring, and 49 of the 653 new nets have a single pin (47 unused adder
       outputs and two scan link buffers left open). The record now says so.
     - the release 1.1 ECO record

The change of release 1.2 was read against the specification, the 1.1
bench and flow, and the sign-off command's notes on metal-only fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The simplest test of the window looks inside the design (the count
       of cycles after the reset, or the clear strobe), which the bench may
       not do, and a window test timed from the design's own reset is blind
       to the ring node's delays.
     - medium
     - The window case times its frames from ``rst_n`` at the ports and
       bounds, from the ports, when each write is performed; it fails if a
       bound leaves 34 to 62 cycles.
     - ncc_core_eco2:forwarding,sat_window; ``make eco2-window-selftest``
   * - M-2
     - How many neighbours the router moves is known only after routing, so
       a nets bar set from the routed result would be set after the run it
       judges.
     - medium
     - The bar is the patch's planned count plus 30 released neighbours,
       committed before the route run, and the route stage fails if it
       would need to release more than 30.
     - ncc_core_eco2 goals; the route stage's report
   * - M-3
     - The 1.1 write-wins copy no longer applies to the 1.2 lines, and on
       them a copy where the write wins in every bit would not test the
       per-bit rule.
     - low
     - A new copy against the 1.2 lines, in which the clamp loses only in
       the bits being cleared, on the per-bit priority case. The 1.1 copy
       stays with the 1.1 sources.
     - ``make eco2-priority-selftest``; ``make eco1-priority-selftest``
   * - M-4
     - The clear now reads the write data, which the ring node launches in
       ``ring_clk`` under a maximum delay with no hold check. Such paths and
       the clk legs of the clear are never among the worst paths that the
       timing reports list.
     - medium
     - The ECO's timing report names each leg: the clear's clk paths
       (setup at SS, hold at FF) and the write data from ``cross_data``
       against the 1176 ps bound, before and after, and the crossings
       report is read for the eight SAT flops as qualified destinations of
       ``cross_data``.
     - the release 1.2 ECO record; ncc_core_eco2 crossings

Release 1.2.1
-------------

Release 1.2 was read again once it had landed, and one finding is fixed in
release 1.2.1, which changes only the 1.2 cluster's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The 1.2 cluster's frozen table started from the 1.1 cluster's final
       DEF, and the 1.2 cluster's DEF is that file byte for byte. A
       comparison of a layout with itself shows no change whatever was
       built, so the sign-off command refuses it ("frozen.start is the final
       layout itself"), and the three pending rows that called this a fault
       of the command were wrong.
     - medium
     - The 1.2 cluster configuration has no frozen table and no ECO goals,
       since the cluster has no ECO of its own layout. The flow's byte
       comparison (``eco2-cluster``, failing once in its self-test) shows
       the layout unchanged, and the mask list shows that the core inside
       it differs only in metal and via layers. The pending rows are gone.
     - ``make signoff-eco2 SIGNOFF_OPTIONS=--release``, both 1.2
       configurations SIGNOFF PASS (release 1.2 record, section 1.2.1)

Release 2.0
-----------

The plan of the 1 GHz speed grade was reviewed against the requirements,
the design plan, the 1 GHz limits, and the specification, bench,
constraints, checks and run records, before any 2.0 design work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The window case offers its SAT frames 6 and 9 ring cycles after
       ``rst_n`` rises, counts that assume 4.25 clk cycles a ring cycle. At
       1 GHz the later frame is performed 59 to 71 cycles after the internal
       reset ends, and the bench's own bound of 34 to 62 fails a correct
       design, so the release could never pass.
     - high
     - The locked bench was run on the 1.2 sources at 1 GHz first: only
       this run fails. The 2.0 bench adds one patch that converts the two
       counts to the run's period, so that the frames land in the clk
       cycles they took at 850 MHz; no check, bound or expected value
       changes.
     - ``make speed-window-selftest`` (fails on the 32-cycle copy at
       1 GHz), ``make speed-bench-850``, ``make speed-bench-1ghz``;
       ncc_core_1ghz:forwarding,sat_window
   * - S-2
     - The floorplan and share checks hold the core to 56% within two
       points, and 1.2 is at 56.35%, so the fixed outline leaves about
       250 um2 for pipeline flops, upsizing and hold cells. A plan that
       lets utilization rise fails the own checks or relaxes the target.
     - medium
     - The band stays. The plan gives the area budget; setup is closed by
       exchanging cells for SLVT ones of the same footprint before any
       upsizing, and no pipeline register is added. The 2.0 core adds
       twelve clock gates and nine event registers.
     - ``make check-floorplan-1ghz``; the 2.0 core reads 56.7%
   * - S-3
     - The bench measures the 10-cycle latency by the partner-bound word
       built in the accumulate stage, so a stage added between the
       accumulate and the state write would make the real latency longer
       than the bench reads.
     - medium
     - The plan's cycle budget lists every stage from ``ev_in`` to the
       state memory's write, and an own bench measures that latency on the
       RTL and a netlist against the plan's eight stages and the limit of
       ten. No stage was added.
     - ``make check-latency-1ghz`` (8 cycles), ``make
       check-latency-1ghz-selftest`` (fails at 9 on a copy with one more
       stage)
   * - S-4
     - The core's IR share is 1.0%. 1.2 reads 0.80% at 54.3 mW, so the
       frequency alone takes it to about 0.94%, and every closure lever
       adds power; the plan also froze the core's whole abstract, supply
       straps included.
     - medium
     - Power is budgeted against the core's 1.0%. Each SRAM is clocked
       only in cycles with an access, with a formal proof that the gated
       wrapper equals the ungated one in every cycle. The core's abstract
       comparison covers signal pins, pin order and outline; the cluster's
       covers its whole abstract.
     - ``make proof-sram-gating`` and its self-test; ncc_core_1ghz ir;
       ``make check-abstract-1ghz``, ``make check-abstract-cluster-1ghz``

Release 3.0
-----------

The plan of the six-engine derivative was reviewed against the
requirements, the design plan, the draft limits of both six-engine levels,
and the specification, benches, 2.0 RTL, cluster flow, checks and run
records. D-3 to D-5 were lesser cases of that review, kept here with the
runs that covered them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - In 2.0 the latest clock pin, inside a core, was at 578.3 ps at SS
       against 595 ps, about 334 ps behind the taps' mean arrival. The
       six-engine core's tree reaches 46 um further east with a fifth more
       sinks, and one more buffer stage would put the latest pin near 603
       to 610 ps. The plan's fallback, a faster tree above the taps,
       contradicted its unchanged H-tree.
     - high
     - The split is fixed in numbers: the core gets what the cluster's
       latest tap leaves of 595 ps, 316.5 ps from its ``clk`` pin to the
       latest flop or SRAM clock with the taps at up to 278.3 ps, which the
       flat clock check holds to 278.5 ps. The core flow fails where its
       latest pin is later than that share. The core's tree has matched branches to the three engine
       columns and each SRAM clock gate at leaf level beside its macro,
       and its latest clock pin was read at a trial tree on the first
       placement before the outline was fixed: 309.1 ps on the first
       floorplan, 303.4 ps on the second, 301.6 ps routed (rising edge,
       late, SS, from the ``clk`` pin). The latest pins of the three
       engine columns lie within 1 ps of each other, and every SRAM clock
       gate stands within 2 um of its macro's clock pin.
     - trial trees and the routed core (``runs/six_engines.rst``, Clock
       tree); flat clock check of the first full pass: 582.1 ps at SS, the
       taps at 271.7 to 278.3 ps
   * - D-2
     - The 2.0 RTL defaults ``NUM_ENGINES`` to 4, the cluster instantiates
       its cores with no parameter, and sign-off allows no override on a
       hardened block's instance or in the bench. A build in which the 6
       reached only synthesis would pass the per-engine throughput goal at
       four engines.
     - high
     - Both limits hold ``bench_engines`` to exactly 6. make applies one
       patch to the build copy of ``rtl_1ghz`` that sets the core's default
       to 6, so RTL, bench and netlists agree, and no source file is
       copied into the repository.
     - ncc_core_6e and ncc_cluster_6e bench and goals (``bench_engines``
       6 at both levels)
   * - D-3
     - About 680 nets cross the east-west band past the first engine
       column, against about 545 M4 tracks in the 26 um between stacked
       weight banks, beside the clock trunk.
     - medium
     - The band was judged at global route of the first placement: 335
       tracks of overflow on M2 and M4, all at the first two engine
       columns. The south row's engine pairs are turned round so that no
       bank stands over another, which widens the band to 40.2 um; 7
       tracks of overflow remained, and the router finished clean.
     - global routes of both placements (``runs/six_engines.rst``, Core
       floorplan); ncc_core_6e routing and drc
   * - D-4
     - The specification stated the counter events and the SAT window
       after a clk reset for 2.0 at 1 GHz only.
     - low
     - The Interface specification gives the derivative's figures at
       850 MHz: the 1.x figures in ``clk`` cycles, with counters that take
       their events one cycle late as in 2.0.
     - ncc_core_6e:forwarding,sat_window and the other locked bench runs
       at 1.176 ns
   * - D-5
     - At six engines every table select names a present table, so the
       table port's branch for an absent engine table cannot be reached,
       which lowers coverage and can leave equivalent mutants.
     - low
     - The branch stays in the design. Coverage lists its one unreached
       line (the data 0 answer to a read of an absent table), and
       sign-off's mutant run proves its mutant of the absent-table compare
       equivalent at the ports.
     - ncc_core_6e coverage and mutants (``runs/six_engines.rst``, Bench,
       coverage and mutants)
