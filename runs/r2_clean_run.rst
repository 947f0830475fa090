Release 2.0: clean make signoff run of commit 4c95628
=====================================================

``make signoff THREADS=8`` in a clean clone of commit 4c95628, beside the
project's checkout so that the lock is compared, with ``build/`` linked to an
empty folder under /var/cache. It ran in one go from 08:26 to 11:49 UTC
on 2026-12-28: release 2.0 from synthesis to GDS, the feed points,
``signoff run signoff/sfe_r2.toml --record``, the project's checks on the
final layout (``scripts/signoff.sh``) and ``make views`` of release 2.0.
Beside it ran the landing checks of commit 6883f5e (9 of 9, 21.9 min, at the
lowest priority) and one Verilator run of the power estimate
(runs/power_estimate.rst).

Result: **not signed off**. Sign-off gave ``SIGNOFF FAIL sfe_r2 (not signed
off): 29 passed; failed: electrical``. ``--release`` was not run.

Flow
----

Every stage up to and including the first ECO round reported the same
figures as the first full run (runs/r2_first_run.rst): placement WNS
+25.0 ps, tree WNS +6.4 ps, global route setup +1.1 ps and hold -8.0 ps
before repair, detailed route 649,958 um with 0 violations, the first round's
232 changed cells. The databases differ in bytes from the first run's from
the scan stage on, because the spare cells' supply pins are now connected.
The second ECO round changed 101 cells where the first run's changed 102,
and it routes every signal net again along the kept guides, so the final
wiring is not the first run's.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s) or result
   * - detailed route
     - 2,148
   * - first ECO round
     - 2,913
   * - second ECO round
     - 2,628
   * - final (``6_final``), 244 s
     - setup +8.6 ps, hold +4.9 ps, 21 slew misses, every signal net wired

Sign-off
--------

From ``build/signoff/sfe_r2/report.json`` of that run:

.. list-table::
   :header-rows: 1

   * - check or figure
     - result
   * - electrical
     - **fails**: slew on 21 pins over 320 ps, worst ``_111610_/B``
       334.3 ps at SS, 338.4 ps at FF, in both modes; capacitance passes
       (worst 18.7 fF of 23.0)
   * - setup, func SS; shift SS, TT, FF
     - +8.6 ps; +33.8, +124.0, +171.8 ps
   * - hold, FF (both modes); SS, TT
     - +4.9 ps; +17.4, +11.2 ps
   * - frozen ports, pins, pin order, outline
     - 0 changes
   * - power at TT, workload run
     - 120.4 mW (goal at most 125.4): register files 91.1, clock 8.8,
       sequential 9.1, combinational 11.4, leakage 2.4 within them
   * - grid, IR drop
     - pass (the spares' supply pins are connected); VDD 1.84%, VSS 2.05%
   * - routing, DRC, LVS
     - pass: 0 violations, 650,339 um of wire; the DRC deck clean on its
       windows (39,925 markers in the rules that stock blocks break too)
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass: 3.889 cells a cycle, slot 381, last word 179 at most; 99.6% and
       97.6%; 30 of 30 and 20 of 20; 22 of 22 runs
   * - clock-pin slew at TT, port skew
     - 52.0 ps; 16.0 ps

The 21 pins are loads of one net, ``net4720``, a placement buffer's output
(``place4720``, ``BUFx6f_ASAP7_75t_SL``) with 53 ``OA211x2`` loads, 29.5 fF of
wire and 49.4 fF in all, the driver standing at the west edge of its loads.
A probe on the same parasitics, resizing the driver in OpenSTA alone, gave a
worst load slew at SS of 323.3 ps with ``BUFx8``, 316.2 ps with ``BUFx10``,
312.0 ps with ``BUFx12f`` and 306.5 ps with ``BUFx16f``. No fix was made on
the layout: a resized driver needs room beside it and a route of its two
nets, a scripted stage on the routed database that has not been written.

Project checks
--------------

``scripts/signoff.sh``: ``9 passed, 1 failed``, the failure being the
sign-off run above.

- Clock report passes: insertion 340.6 ps at SS, skew over every flop and
  macro pin 70.8, 61.9 and 60.0 ps at SS, TT and FF; least hold lead at FF
  4.0 ps (bank 7 macro b, +2.5 allowed).
- SLVT 17.9% (18,647 of 104,204).
- Floorplan and scan targets 14 of 14; scan shift passes through 16 chains of
  16,714 flops.
- Spare census 8 of 8, the supply check among them: 56 clusters, 672 cells,
  farthest row point 17.16 um from a spare.
- Hold buffers 1,655 (1.6%), none at a register-file input.
- Update latency 8 cycles or fewer for every bank on the RTL and the final
  netlist; four-state reset passes.

Views: ``check_views: PASS, 16 checks``, Liberty models within 0.46 ps of
flat timing.

The run's ``--record`` added 16 rows for ``sfe_r2`` to runs/signoff.csv in
the clone; they are not committed, since the run did not sign off.

Follow-up
---------

The slew miss is fixed by the slew stage of commit ff861d2
(runs/r2_slew_stage.rst), run on this build; release 2.0 is recorded from
that build in runs/r2_release.rst.
