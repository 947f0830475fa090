Final layout of the first full pass
===================================

The layout was built by ``make`` with the flow of commit d897069 (RTL of
commit 9a735a2, 8 threads). Placement is that of the earlier runs. The clock
tree, its repair and the routing ran in ``build/sfe_b``, the ECO and the
final views in ``build/sfe_c``, and the final views were then linked into
``build/sfe`` for ``signoff run signoff/sfe.toml --record`` (8 cores,
27 minutes), whose figures are in runs/signoff.csv. The project's own checks
ran on the same layout.

Verdict: ``SIGNOFF FAIL``, 26 checks pass, ``slack``, ``clocks`` and
``electrical`` fail, 5 not applicable. signoff/pending lists each miss.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - note
   * - ``4_1_cts``
     - 205 s
     - +40.5
     - not loaded
     - 101,690
     - macro leads 27.9 to 31.3 ps at the slow corner for 15 macros,
       1.1 ps for bank 3 macro a (the last driver change was not checked)
   * - ``4_2_repair``
     - 177 s
     - +1.1
     - repaired (4,313 hold buffers)
     - 106,932
     - 184 input and 90 output port buffers
   * - ``5_1_grt``
     - 142 s
     - +8.6 (-6.8 before repair)
     - -10.0 (20 misses)
     - about 107,000
     - overflow 0
   * - ``5_2_route``
     - 1,796 s
     - +30.9 extracted
     - -12.4 extracted (133 misses)
     - about 107,000
     - 0 router violations
   * - ``5_3_eco``
     - 2,078 s
     - +1.7 estimated after repair
     - +4.0 estimated after repair
     - 107,442
     - 3 macro drivers resized, 6 clock leaves split, 455 hold buffers,
       then everything routed again
   * - ``6_final``
     - 214 s
     - +2.9
     - -4.7
     - 107,442
     - flow's own extraction

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - -7.4 (1 endpoint)
     - +13.6
   * - func
     - TT
     - +143.8
     - +6.3
   * - func
     - FF
     - +187.0
     - -1.4 (5 endpoints)
   * - shift
     - SS
     - +56.1
     - +13.6
   * - shift
     - TT
     - +143.8
     - +6.3
   * - shift
     - FF
     - +187.0
     - -1.4 (5 endpoints)

Other figures: 107,442 placed cells, utilization 60.6%, 630,758 um of wire
(M3 the most used, 244,371 um; M7 3,008 um), 0 router violations, no open or
short, DRC deck clean on the 80 windows drawn (38,896 markers in the 15 rules
that stock blocks break too are not judged), LVS by tracing with the
register files as black boxes, power 154.4 mW at TT on the workload run
(125.7 mW register files, 8.3 mW clock), IR drop 2.80% (``VSS``) and 2.51%
(``VDD``) with feed points at the 10.8 um M9 pitch, port registers within
39.5 ps of the mean clock arrival (47.2 ps allowed), gate-level simulation
20 of 20, equivalence and RTL comparison passed with ``scan_en`` at 0.

Misses and their causes
-----------------------

- Setup -7.4 ps at SS on ``lane_valid[0]`` to ``u_crossbar.ready``, the
  ready path from the lane port. The flow's own extraction read +2.9 ps.
- Hold -1.4 ps at FF on five endpoints in both modes, the worst the scan-in
  pin of ``u_readout.long_first[1]``. The ECO repaired hold to +4.0 ps
  against the old wires, but then routed everything again, because routing
  only the changed nets left 13,764 nets open. The new clock and data wires
  moved the worst hold by 8.7 ps here (flow extraction) and by 16 ps in an
  earlier ECO run without the leaf split.
- 29 pins over the 320 ps slew limit at SS (341.8 ps), on long nets whose
  new routes came out slower than the repair assumed.
- Clock-pin slew 81.8 ps at TT on 13 flip-flops of one
  ``u_readout.threshold_clk`` leaf. The ECO split the six leaves that were
  slow on the old wires (64.9 to 98.6 ps at SS); this leaf slowed in the
  reroute.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/clock_report.tcl``
     - FAIL: insertion at most 319.5 ps (limit 350); skew 106.2 ps at SS,
       82.6 at TT, 73.2 at FF (limit 80), set by one flip-flop of
       ``u_feature`` at 213.4 ps on a one-sink leaf (the next earliest is
       241.4 ps, 78.1 ps of skew without it); macro lead outside 20 to 30 ps
       in 21 of 48 corner figures (10.1 to 42.0 ps), runs/clock_final.txt
   * - ``scripts/vt_share.tcl``
     - PASS: 16.6% SLVT (17,868 of 107,442)
   * - ``scripts/check_floorplan.tcl``
     - PASS: 14 of 14, frozen outline, 52.0% starting utilization, 16 chains
   * - ``scripts/scan_shift.sh``
     - PASS: 16,714 of 16,714 scan flops on 16 chains of 1,044 or 1,045,
       shift passes on the final netlist (248 s)
   * - ``scripts/reset_xcheck.sh``
     - PASS (RTL)
   * - ``scripts/update_latency.sh``
     - PASS, 8 cycles to every bank (RTL; not run on the final netlist)

The macro lead is made of cell delays, so it shrinks to about 0.7 of its
slow-corner value at the fast corner, and a window of 20 to 30 ps at every
corner is met only by a slow-corner lead close to 30 ps. The tree stage aims
at 29.5 ps with placement estimates, but routing moved the leads by up to
20 ps, and the ECO's driver sizes reach only part of that range.

Next steps
----------

- Repair hold, slew and clock slew on the final wires without routing
  everything again: find why the incremental route left pins outside their
  guides, or repair with margins that cover a full reroute (about 16 ps of
  hold).
- Move the single early flip-flop of ``u_feature`` onto a balanced leaf, and
  trim the macro leads on the final wires with a driver of chosen delay.
