Runs
====

One row per run of the flow that decided something. Timing is at the slow
corner with 5% derates (10% on the register files) and 30 ps of setup
uncertainty; before the clock tree the clocks are ideal and hold is not
repaired. Each run has its record beside this table. How the runs up to
release 1.0 closed the first pass's misses is summarized in
`Release 1.0: closure pass <closure_pass.rst>`__.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - first placement, speed script
     - before b610d22
     - ``3_3_place``
     - -97.1
     - -26,706.5
     - not judged
     - 0
     - not routed
     - 82,544 synthesized
     - 59%
     - First placement: ripple carries in the accumulate loop
   * - prefix adders, area script
     - 9a735a2
     - ``3_3_place``
     - +75.8
     - 0
     - -4.3 (ideal clocks)
     - 0
     - not routed
     - 99,168 placed
     - 57%
     - Placement with the prefix adders: choice of the ABC script
   * - prefix adders, speed script
     - 9a735a2
     - ``3_1_gpl`` (stopped)
     - -169.5
     - -56,077.9
     - not judged
     - 0
     - not routed
     - 86,679 placed
     - 59%
     - Placement with the prefix adders: choice of the ABC script
   * - clock tree and routing
     - 9a735a2
     - ``5_2_route`` (stopped at fill)
     - +10.7 at global route
     - 0
     - -31.4 at global route, fast corner
     - 0
     - 0 router violations
     - 107,817 placed
     - about 61%
     - First clock tree and routing
   * - first GDS, one-buffer macro clocks, no ECO
     - 9a735a2
     - ``6_final``, full sign-off
     - -11.0 (sign-off, SS)
     - -96.6 (flow)
     - -15.6 (sign-off, SS)
     - 0
     - 0 router violations, DRC clean (sampled)
     - 108,183 logic cells
     - about 61%
     - First full sign-off
   * - port buffers, leaf limits, 10.8 um feed pitch, before the ECO
     - 9a735a2
     - ``6_final`` from ``5_2_route``, full sign-off
     - +30.4 (sign-off)
     - 0
     - -12.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC clean (sampled)
     - about 107,000 placed
     - about 61%
     - no record of its own; runs/signoff_final.rst, flow table, ``5_2_route``
   * - final layout, ECO with a full reroute
     - 9a735a2
     - ``6_final``, full sign-off, recorded
     - -7.4 (sign-off, SS, 1 endpoint)
     - -7.4
     - -1.4 (sign-off, FF, 5 endpoints)
     - 0
     - 0 router violations, DRC clean (sampled)
     - 107,442 placed
     - 60.6%
     - Final layout of the first full pass
   * - balanced clock tree, trial on the first pass's placement
     - 9a735a2
     - ``4_1_cts``
     - not judged
     - not judged
     - not loaded
     - 0
     - not routed
     - about 101,700
     - about 59%
     - Clock tree balance (skew 94.5 to 44.0 ps at SS)
   * - new pins, balanced tree, held port nets (build ``x1``)
     - 9a735a2
     - ``6_final``, same-session fallback route in the ECO
     - +5.7 (flow, extracted)
     - 0
     - +3.3 (flow, FF)
     - 0
     - 64 router violations left
     - about 108,000
     - about 61%
     - Lane-ready path; ECO routing
   * - scan restitch by clock leaf, trial from the ``x1`` tree
     - 9a735a2
     - ``4_2_repair``
     - +11.7
     - 0
     - repaired (1,827 hold buffers, 5,678 before)
     - 0
     - not routed
     - 103,869
     - 60%
     - Scan chains by clock leaf
   * - clean run of commit d321875
     - 9a735a2
     - ``6_final``, sign-off stopped
     - +18.9 (flow, extracted)
     - 0
     - +4.6 (flow, FF)
     - 0
     - 370 router violations left by the ECO's fallback route
     - about 104,400
     - about 60%
     - ECO routing
   * - closure layout, clean checkout (ECO of commit 8cd6bbd)
     - 9a735a2
     - ``6_final``, full sign-off, recorded, own checks, views
     - +19.0 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 router violations, DRC clean (sampled)
     - 104,387 placed
     - 59.7%
     - Closure layout and its sign-off
   * - ECO trial 1, clock balance on the closure route (commit a8dc1e0)
     - 9a735a2
     - ``6_final``, flow extraction, clock report
     - -1.0 (flow, extracted)
     - -1.0
     - -1.4 (flow, FF)
     - 0
     - 0 router violations
     - not counted
     - not measured
     - Clock balance on the routed wires
   * - ECO trial 2, changed nets estimated (commit aeeefd7)
     - 9a735a2
     - ``6_final``, flow extraction, clock report
     - -2.1 (flow, extracted)
     - -2.1
     - -0.2 (flow, FF)
     - 0
     - 0 router violations; 23 slew misses
     - not counted
     - not measured
     - Clock balance on the routed wires
   * - run A, clean run of commit aeeefd7 in one go
     - 9a735a2
     - ``6_final``, full sign-off, own checks, views
     - -2.1 (sign-off, SS)
     - -2.1
     - -0.15 (sign-off, FF)
     - 0
     - 0 router violations, DRC clean (sampled); 23 slew misses at FF
     - 104,222 placed
     - 59.7%
     - Clean run with the clock balanced on the routed wires
   * - layout B, trial 2 with the second ECO round (commit e93baec)
     - 9a735a2
     - ``6_final``, full sign-off, recorded, own checks, views
     - +10.4 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0 router violations, DRC clean (sampled)
     - 104,262 placed
     - 59.7%
     - Clean run with the clock balanced on the routed wires
   * - release run, clean run of commit b4a9990 in one go
     - 9a735a2
     - ``6_final``, full sign-off, recorded, own checks, views
     - +10.4 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0 router violations, DRC clean (sampled)
     - 104,262 placed
     - 59.7%
     - Release run: one clean make signoff with both ECO rounds
   * - change 1 ECO, run 1 (``make change1`` on the release run's build folder)
     - 9a735a2 with eco/change1/rtl.patch
     - change 1 ``6_final``, full sign-off, own checks, views
     - +9.2 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 166 routing markers, 117 DRC markers, 7 n-wells without tap
     - 104,285 placed
     - 59.7%
     - Change 1 ECO
   * - change 1 ECO, run 2 (patches held, empty sites filled)
     - 9a735a2 with eco/change1/rtl.patch
     - change 1 ``6_final``, full sign-off, recorded, own checks, views
     - +9.2 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 140 routing markers, 48 DRC markers (sampled)
     - 104,285 placed
     - 59.7%
     - Change 1 ECO
   * - change 1 ECO, run 3 (held shapes at drawn size, spacing clean-up, repair of rerouted nets)
     - 9a735a2 with eco/change1/rtl.patch
     - change 1 ``6_final``, full sign-off, recorded, own checks, views
     - +9.1 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 routing markers, DRC clean (sampled)
     - 104,287 placed
     - 59.7%
     - Change 1 ECO
   * - clean run of commit 6f890c0 (the run meant for release 1.1), stopped after release 1.0's checks
     - 9a735a2
     - ``6_final``, full sign-off, own checks; change 1 ``6_final``
     - +8.9 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router violations, DRC clean (sampled); change 1: 8 markers left by the clean-up
     - 104,277 placed
     - 59.7%
     - Rebuilding release 1.0: the order of removed clock leaves
   * - release 1.1 run, clean run of commit da6759f in one go (release 1.0, then change 1)
     - 9a735a2 with eco/change1/rtl.patch
     - release 1.0 and change 1 ``6_final``, full sign-off of both, recorded, own checks, views, release sign-off
     - +9.1 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 routing markers, DRC clean (sampled)
     - 104,287 placed
     - 59.7%
     - Release 1.1 run: one clean make signoff of release 1.0 and change 1
   * - release 2.0, first placement and the first trees (ICGx5 gates, 1.x's tap choice; leaves left out)
     - 9a735a2 with eco/change1/ and rev2/ patches
     - ``5_1_grt`` with the first tree, detailed routing stopped
     - +25.0 at placement, ideal clocks
     - 0
     - not judged
     - 0
     - not judged
     - 99,563 placed at placement
     - 57%
     - Release 2.0: how the checks see the spare cells; Release 2.0: first placement; Release 2.0 clock tree
   * - release 2.0, first full run (working folder, stages to placement kept)
     - 9a735a2 with eco/change1/ and rev2/ patches
     - ``6_final``, sign-off in parts, every project check, views
     - +9.1 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 router violations
     - 104,205 placed
     - 59.8%
     - Release 2.0: first full run
   * - release 2.0, clean make signoff of commit 4c95628 (sign-off fails on slew)
     - 9a735a2 with eco/change1/ and rev2/ patches
     - ``6_final``, ``signoff run --record``, every project check, views
     - +8.6 (sign-off, SS)
     - 0
     - +4.9 (sign-off, FF)
     - 0
     - 0 router violations; 21 slew misses on one net
     - 104,204 placed
     - 59.8%
     - Release 2.0: clean make signoff run of commit 4c95628
   * - release 2.0, slew stage and sign-off on the clean run's build at commit ff861d2 (first sign-off of release 2.0, same layout)
     - 9a735a2 with eco/change1/ and rev2/ patches
     - ``5_5_slew``, ``6_final``, ``signoff run --record`` and ``--release``, every project check, views
     - +8.1 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 router violations; 0 slew misses
     - 104,208 placed
     - 59.8%
     - Release 2.0: slew stage after the second ECO round; Release 2.0: release run (Earlier build)
   * - release 2.0, clean make signoff of commit 9f13b50 (release 2.0)
     - 9a735a2 with eco/change1/ and rev2/ patches
     - every stage from synthesis to ``6_final``, ``signoff run --record`` and ``--release``, every project check, views
     - +8.1 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 router violations; 0 slew misses
     - 104,208 placed
     - 59.8%
     - Release 2.0: release run
   * - change 2 ECO, trial 1 (spares by distance alone) on a copy of the release 2.0 build
     - 9a735a2 with eco/change1/, rev2/ and eco/change2/ patches
     - spare rewiring, held-wire route, ``6_final``, flow extraction
     - -28.4 (flow, SS)
     - not read
     - +4.6 (flow, FF)
     - 0
     - 0 router violations
     - 104,208 placed, none added
     - 59.8%
     - Change 2 ECO
   * - change 2 ECO, trial 2 and clean-up round on the same build
     - 9a735a2 with eco/change1/, rev2/ and eco/change2/ patches
     - spare rewiring, held-wire route, clean-up, ``6_final``, ``signoff run --record``, every project check, views
     - +8.2 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 router violations, 0 new rule-check markers
     - 104,208 placed, none added
     - 59.8%
     - Change 2 ECO
   * - release 2.1 run: release 2.0 and change 2 from an empty folder, ``scan_en`` timed in the shift mode
     - 9a735a2 with eco/change1/, rev2/ and eco/change2/ patches
     - ``6_final`` of both, ``signoff run --record`` for both, every project check on both, views of 2.1, ``--release`` of 2.1
     - +8.2 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 router violations, 0 slew misses
     - 104,208 placed, none added
     - 59.8%
     - Release 2.1: release run; Scan enable timing
