Release run: one clean make signoff with both ECO rounds
========================================================

``make signoff THREADS=8`` in a clean clone of commit b4a9990 (RTL frozen
at 9a735a2), beside the project's checkout so that the lock is compared,
with ``build/`` linked to an empty folder under /var/cache. It ran from
synthesis to the hand-off views in one go, from 16:27 to 20:16 (UTC,
2026-12-26), on a machine that also ran CI and sampled DRC runs for part of
the time. The flow is that of layout B (runs/signoff_balance.rst): commit
e93baec's two ECO rounds, with commit b4a9990 adding the early timing model
to the views (runs/views.rst).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synth
     - 130
   * - floorplan, pdn, taps, scan
     - 100
   * - gpl
     - 832
   * - chains, place
     - 92
   * - cts
     - 408
   * - cts_repair
     - 213
   * - grt
     - 219
   * - drt
     - 2141
   * - eco (extraction included)
     - 2853
   * - eco2 (extraction included)
     - 2444
   * - final
     - 278

The flow took 2 h 42 min to GDS, the sign-off run 24 min, the project's
checks 30 min and the views 12 min.

Result
------

``signoff run signoff/sfe.toml --record``: **SIGNOFF PASS**, 29 checks pass
(lock included); frozen, antenna, levels, faults and record not applicable.
The recorded figures equal those of runs/signoff.csv as committed, so the
file is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup, func SS (worst)
     - +10.4 ps, ``gen_bank[0].u_bank.b1_select_read`` to
       ``gen_bank[0].u_bank.s_sum[63]``
   * - setup, shift SS, TT, FF
     - +40.6, +130.7, +173.3 ps
   * - hold, FF (both modes)
     - +4.3 ps, ``u_crossbar.last_served[8]`` to a scan input of
       ``gen_pair[3].u_slice``
   * - hold, SS and TT
     - +11.0 and +8.0 ps
   * - slew, worst pin
     - 318.4 ps of 320 at SS, no pin over at any corner or mode
   * - capacitance, worst pin
     - 20.4 fF of 23.0 (FF)
   * - clock-pin slew at TT
     - 53.3 ps of 60
   * - port registers from the mean arrival
     - 12.0 ps at SS (47.2 allowed); mean 282.1 ps SS, 215.9 TT, 182.2 FF
   * - routing
     - 0 violations, no opens or shorts, 641,923 um of wire
   * - IR drop
     - VDD 2.51%, VSS 2.80%
   * - power at TT, workload run
     - 154.7 mW
   * - DRC deck
     - clean on its 80 sampled windows (39,566 markers in the 15 rules that
       stock blocks break too)

Lines from the run::

    PASS  clocks       10 of 10 items passed, 1423 s
    PASS  drc          3 of 3 items passed, 1498 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout is layout B. ``6_final.def`` equals layout B's apart from its
date line, and the GDS files differ only in their date records (1 ``BGNLIB``
and 172 ``BGNSTR`` records, compared record by record). Every stage repeated
its earlier result at 8 threads: global routing read the same slacks as the
run of the same inputs before it, and the two ECO rounds printed trial 2's
and trial 3's figures of runs/clock_balance_eco.rst (205 changed nets with
estimated wires, repairs to +7.5 and +6.0 ps, then -2.1 and -0.2 ps
repaired to +10.2 and +6.0 ps).

Project's own checks
--------------------

``scripts/signoff.sh`` ended ``9 passed, 0 failed``:

- Clock report: passed. Skew over every clock pin 72.0 ps at SS, 64.3 ps at
  TT, 60.2 ps at FF (80 allowed); the flops alone 54.6, 47.8 and 43.1 ps;
  the largest insertion 335.6 ps (350 allowed); the least hold lead at FF
  5.0 ps (bank 7 macro a, +2 allowed). runs/clock_final.txt holds the
  report.
- SLVT share 17.3% (17,986 of 104,262 cells).
- Floorplan: 14 passed, 0 failed.
- Scan shift: 16,714 of 16,714 scan flops on 16 traced chains, 1,044 to
  1,045 long (318 s).
- Four-state reset: 539 cycles, 32 feature words, 0 unknown values.
- Update latency: 8 cycles to every bank on the RTL (33 s) and on the final
  netlist (701 s), runs/update_latency.txt.
- Hold buffers: 2,094 (374 scan, 0 register file, 170 port, 1,550
  functional), runs/hold_buffers.rst.

Views
-----

``make views`` in the same run: ``check_views: PASS, 16 checks``. The
written constraints give the project constraints' slacks exactly at every
mode and corner (func SS setup +10.43 ps, func FF hold +4.29 ps). The late
and early Liberty models agree with flat timing of the netlist within
0.48 ps at every port, setup and hold, at SS, TT and FF. The early models
move the outputs' clock-to-output tables by up to 185.45 ps (SS),
131.17 ps (TT) and 101.80 ps (FF)::

    views: wrote sfe_fast_early.lib, 180 output tables moved up to 101.80 ps earlier
    check_views liberty: worst difference 0.48 ps at slow, limit 2.0 ps
    check_views liberty: worst difference 0.48 ps at typical, limit 2.0 ps
    check_views liberty: worst difference 0.48 ps at fast, limit 2.0 ps
    check_views netlist: sfe.v: 104278 instances, 356520 pin connections, 0 differences

Release sign-off
----------------

``signoff run signoff/sfe.toml --release -j 8 --out build/signoff/sfe_release``
in the same clone, on the same build, right after the run (20:16 to 20:36),
gave **SIGNOFF PASS**, 30 checks passed with the release bars; frozen,
antenna, levels and faults not applicable. Its record check compared the
run's figures with runs/signoff.csv (18 of 18 items passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfe: 30 passed; not applicable: frozen, antenna, levels, faults

Its report lists ``release: true`` and no check left out.

Sampled DRC
-----------

The sign-off's DRC check runs the deck on 80 of the die's 400 windows.
Eleven more draws (``signoff run signoff/sfe.toml --only drc --seed N`` for N
from 1 to 11, at 4 or 6 threads, on layout B in a clean clone of commit
062eecc) passed, each on 80 windows, with 39,269 to 42,679 markers in the
rules that stock blocks break too. The twelve draws together covered at
least 286 different windows of the 400; the draws are not uniform, since
twelve uniform draws of 80 would be expected to reach about 370. The windows
were told apart by the bounding box of their M2 shapes in the clipped GDS
files that each run keeps, with a short Python script of KLayout's module
that is not part of the project; 4 clips without M2 were not placed, so up
to 114 windows were never checked.
