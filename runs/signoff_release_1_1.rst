Release 1.1 run: one clean make signoff of release 1.0 and change 1
===================================================================

``make signoff THREADS=8`` in a clean clone of commit da6759f, beside the
project's checkout so that the lock is compared, with ``build/`` linked to
an empty folder under /var/cache. It ran in one go from 20:18 on 2026-12-27
to 00:25 on 2026-12-28 (UTC): release 1.0 from synthesis to GDS with both
ECO rounds, the change 1 ECO on that database (``make change1``), ``signoff
run --record`` for ``signoff/sfe.toml`` and ``signoff/sfe_change1.toml``,
the project's checks on both layouts (``scripts/signoff.sh``) and ``make
views`` of the change 1 layout. Beside it, the landing checks of the same
commit (``.ci/run`` in another clean clone with an empty HOME, at the lowest
priority) ran from 20:18 to 20:38 and passed 7 of 7, and short read-only
probes opened copies of the stage databases; nothing else ran on the
machine. Commit da6759f emptied signoff/pending, whose one row had waited
for this run.

Stage times
-----------

Times are those of the files that each part wrote and of make's own
``done in`` lines:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - note
   * - release 1.0, synthesis to GDS
     - 20:18
     - 22:52
     - global placement 774 s, detailed route 1,859 s, ECO rounds 2,813 and
       2,749 s
   * - release 1.0, feed points, sign-off (``--record``)
     - 22:52
     - 23:18
     - beside ``make change1``
   * - release 1.0, project checks
     - 23:18
     - 23:35
     - beside ``make change1``
   * - ``make change1``, synthesis of the patched copy to GDS
     - 22:56
     - 23:46
     - held-wire route 721 s, repair route 409 s, final 445 s
   * - change 1, feed points, sign-off (``--record``)
     - 23:46
     - 00:06
     - beside the views
   * - change 1, views and their 16 checks
     - 23:46
     - 00:02
     -
   * - change 1, project checks
     - 00:06
     - 00:25
     - gate-level update latency 16 min

The run took 4 h 07 min. The two ECO rounds of release 1.0 took 2,813 and
2,749 s, against 2,020 and 1,930 s in the clean run of commit 279f3f8
(runs/rebuild_order.rst), with equal outputs; the cause was not looked
into.

Each stage's output was compared byte for byte with the release 1.0 run's
(runs/signoff_release.rst) and, for change 1, with run 3's of
runs/change1_eco.rst:

.. list-table::
   :header-rows: 1

   * - stage output
     - release 1.1 run against the earlier run
   * - ``1_synth.v``
     - equal but for the source paths in its attributes (the clone's
       folder)
   * - ``2_1_floorplan.odb`` to ``4_1_cts.odb``
     - equal
   * - ``4_2_repair.odb``
     - differs in one cell's orientation: the inverter ``_152720_``
       (INVx1) stands R0, against MY in the release 1.0 run. The stage's
       ``optimize_mirroring`` reported 29,452 mirrored instances against
       29,453, and HPWL 560,369.2 against 560,369.1 um; the rest of the
       stage's log is equal but for run times
   * - ``5_1_grt.odb`` to ``5_4_eco2.odb``
     - equal (the cell stands R0 in both runs' ``5_1_grt.odb``)
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - equal
   * - ``6_final.spef``, ``6_final.gds``
     - differ only in the date line and in the date records (1 ``BGNLIB``
       and 172 ``BGNSTR`` of 16,962,359 records, compared record by record)
   * - change 1's ``1_synth.v``, against run 3's
     - equal but for the source paths in its attributes
   * - change 1's ``patch_placed.odb`` to ``clean2_routed.odb`` (every
       round), against run 3's
     - equal (the first clean-up round again found 421 markers, 43 of them
       not on the start database)
   * - change 1's ``6_final.odb``, ``6_final.def``, ``6_final.v``, against
       run 3's
     - equal
   * - change 1's ``6_final.spef``, ``6_final.gds``
     - differ only in the date line and in the date records (1 ``BGNLIB``
       and 173 ``BGNSTR`` of 17,054,215 records)

The one difference at the repair stage is a second source of run-to-run
variation, besides the order of removed clock leaves that commit 279f3f8
fixed (runs/rebuild_order.rst). It lies in the placer's mirroring, which the
flow calls as it stands. By the end of the global route stage, whose
detailed placement follows its repair, the cell stands R0 in both runs, so
the difference did not reach the layout here. It is listed among the
weaknesses.

Release 1.0
-----------

``signoff run signoff/sfe.toml --record``: **SIGNOFF PASS**, 29 checks pass
(lock included); frozen, antenna, levels, faults and record not applicable.
The recorded figures equal those of runs/signoff.csv as committed, so the
file is unchanged. Setup +10.4 ps (func SS), hold +4.3 ps (FF), the figures
of runs/signoff_release.rst throughout. The last lines of its log::

   PASS  drc          3 of 3 items passed, 1290 s
           note: 39566 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 1305 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``scripts/signoff.sh`` on the release 1.0 layout: ``9 passed, 0 failed``,
with skew 72.0 ps and insertion 335.6 ps at SS, SLVT 17.3%, 2,094 hold
buffers and 8 cycles of update latency to every bank.

Change 1
--------

``signoff run signoff/sfe_change1.toml --record``: **SIGNOFF PASS**, 30
checks pass (lock, frozen and goals included); antenna, levels, faults and
record not applicable. The recorded ``sfe_change1`` figures equal those of
runs/signoff.csv as committed (run 3), so the file is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 run
   * - setup, func SS (worst)
     - +9.1 ps, ``gen_bank[0].u_bank.b1_select_read`` to
       ``gen_bank[0].u_bank.s_sum[63]`` (runs/change1_eco.rst, Worst setup
       path)
   * - setup, shift SS, TT, FF
     - +40.8, +130.6, +174.0 ps
   * - hold, FF (both modes)
     - +4.1 ps, ``gen_lane[2].u_lane.l2_p_dphi2[7]`` to a scan input of
       ``gen_lane[3].u_lane``
   * - hold, SS and TT
     - +10.7 and +7.5 ps
   * - slew, worst pin
     - 317.8 ps of 320 at SS, no pin over at any corner or mode
   * - capacitance, worst pin
     - 20.4 fF of 23.0 (FF)
   * - clock-pin slew at TT
     - 53.3 ps of 60
   * - port registers from the mean arrival
     - 12.2 ps at SS (47.2 allowed)
   * - frozen ports, pins, pin order, outline, clock tree
     - 0 changes
   * - cells added, removed, resized, moved
     - 177, 152, 0, 0 (goals at most 400, 800 and 100 for added, removed
       and moved)
   * - nets rerouted
     - 689 (goal at most 1000)
   * - routing
     - 0 violations, no opens or shorts, 644,140 um of wire
   * - IR drop
     - VDD 2.51%, VSS 2.80%
   * - power at TT, workload run
     - 154.7 mW
   * - DRC deck
     - clean on its 80 sampled windows (40,333 markers in the 15 rules
       that stock blocks break too)
   * - bench, gate level
     - 11 runs pass on the patched RTL; 22 of 22 gate-level runs (the
       patched copy's synthesized netlist and the ECO netlist)

Lines from the run::

   PASS  frozen       5 of 5 items passed, 331 s
   PASS  slack        36 of 36 items passed, 427 s
   PASS  routing      5 of 5 items passed, 869 s
   PASS  drc          3 of 3 items passed, 1180 s
           note: 40333 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sfe_change1: 30 passed; not applicable: antenna, levels, faults, record

``scripts/signoff.sh`` on the change 1 layout: ``9 passed, 0 failed``:

- Clock report: skew over every clock pin 75.5 ps at SS, 67.6 ps at TT,
  63.4 ps at FF (80 allowed); the flops alone 56.8, 50.1 and 45.8 ps; the
  largest insertion 338.5 ps (350 allowed); the least hold lead at FF
  5.0 ps (bank 7 macro a, +2 allowed).
- SLVT share 17.3% (18,004 of 104,287 cells).
- Floorplan: 14 passed, 0 failed; the outline is release 1.0's, and the
  patched copy's synthesized netlist gives 52.3% starting utilization.
- Scan shift: 16,714 of 16,714 scan flops on 16 traced chains, 1,044 to
  1,045 long.
- Four-state reset: 539 cycles, 32 feature words, 0 unknown values.
- Update latency: 8 cycles to every bank on the patched RTL and on the ECO
  netlist.
- Hold buffers: 2,080 (374 scan, 0 register file, 170 port, 1,536
  functional).

Views
-----

``make views`` (``VIEWS_BUILD=build/change1``) in the same run:
``check_views: PASS, 16 checks``. Every SDC check found 0 of 35,668
endpoints unconstrained in both modes at SS, TT and FF, and the late and
early Liberty models agreed with flat timing within 0.33 ps at every
corner::

   check_views sdc: func at slow, 0 of 35668 endpoints unconstrained
   check_views sdc: shift at slow, 0 of 35668 endpoints unconstrained
   check_views liberty: worst difference 0.33 ps at slow, limit 2.0 ps
   check_views sdc: func at typical, 0 of 35668 endpoints unconstrained
   check_views sdc: shift at typical, 0 of 35668 endpoints unconstrained
   check_views liberty: worst difference 0.32 ps at typical, limit 2.0 ps
   check_views sdc: func at fast, 0 of 35668 endpoints unconstrained
   check_views sdc: shift at fast, 0 of 35668 endpoints unconstrained
   check_views liberty: worst difference 0.33 ps at fast, limit 2.0 ps
   check_views: PASS, 16 checks

Release sign-off
----------------

``signoff run signoff/sfe_change1.toml --release -j 8 --out
build/signoff/sfe_change1_release`` in the same clone, on the same build, at
the same commit, from 00:25 to 00:46, gave **SIGNOFF PASS**, 31 checks
passed with the release bars; antenna, levels and faults not applicable. Its
record check compared the run's figures with the ``sfe_change1`` rows of
runs/signoff.csv::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 268 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfe_change1: 31 passed; not applicable: antenna, levels, faults

Its report lists ``release: true`` and no check left out.

What was not run
----------------

- DRC ran on the sign-off's draw of 80 of the 400 windows of the change 1
  layout; no other draw was run on it.
- No release sign-off of ``signoff/sfe.toml`` was run again; release 1.0's
  stands from its own run.
