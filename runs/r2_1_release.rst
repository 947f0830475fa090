Release 2.1: release run
========================

How the build was made
----------------------

Release 2.1 is the build of a clean clone of main beside the project's
checkout, ``build/`` linked to an empty folder under /var/cache, on
2026-12-29, at 8 threads throughout:

1. ``make r2-final THREADS=8`` at commit bc9cc76, 15:22 to 17:58 UTC
   (2 h 36 min of stages). Its synthesis was kept from a start of the same
   command at commit c274ac4 six minutes earlier, whose synthesis inputs
   are equal; that start was stopped during global placement, and every
   later stage ran at bc9cc76.
2. ``git pull`` to commit be61802, then ``make signoff THREADS=8``, 18:08
   to 19:40 UTC (1 h 32 min). It kept every release 2.0 stage by the digest
   of its inputs (no file that those stages read differs between bc9cc76
   and be61802), wrote the feed points, ran ``signoff run
   signoff/sfe_r2.toml --record`` and the project's checks on release 2.0's
   layout beside ``make change2`` (18:08 to 18:50), then ``signoff run
   signoff/sfe_change2.toml --record`` and the project's checks on the 2.1
   layout beside ``make views VIEWS_BUILD=build/change2`` (18:50 to 19:40).
   ``build/change2`` did not exist when it started.

The commits after be61802 change records and the README only. Run logs on
the build machine: ``/var/cache/notes/r2final.log`` and
``/var/cache/notes/signoff.log``.

Release 2.0 stage times from the run log (s), synthesis (at c274ac4) aside:
floorplan 10, power grid 49, taps 2, scan 5, global placement 635, chains 1,
placement 85, clock tree 258, clock tree repair 185, global route 199,
detailed route 1,993, first ECO round 2,498, second ECO round 1,953, slew
stage 1,280, final stage 194 (9,347 after synthesis). Change 2
(``make change2``): synthesis 109, release 2.0's slack before the ECO 132,
spares 31, assignment 8, edit 6, route 475, rule check after the route 116,
clean-up round: check 111, route 139, last check 115, final stage 728.

Release 2.0 in this run
-----------------------

``signoff run signoff/sfe_r2.toml --record``: ``SIGNOFF PASS sfe_r2: 30
passed; not applicable: antenna, levels, faults, record``. Its rows in
runs/signoff.csv equal those of release 2.0's release run but one:
``timed_endpoints`` 69,854 to 86,715, the 16,861 ``scan_en`` loads that the
shift mode now times. Setup +8.1 ps (func SS), shift SS +33.5, TT +124.7,
FF +171.5; hold +4.6 ps (FF, both modes); power 120.45 mW; IR VDD 1.84%,
VSS 2.05%; 650,623 um of wire: each as recorded for release 2.0. The
project's checks: 13 passed, 0 failed (sign-off, clock, slvt, floorplan,
scan, xcheck, latency, latency_netlist, scan_en_slow, scan_en_fast,
hold_buffers, spares, clock_pulses).

Release 2.1: sign-off with ``--record``
---------------------------------------

``build/signoff_logs/sfe_change2/signoff.log``, check lines and verdict::

    PASS  rebuilt      2 of 2        PASS  lock         3 of 3
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2        PASS  structure    6 of 6
    PASS  design      14 of 14       PASS  placement    4 of 4
    PASS  equiv        6 of 6        PASS  crossings    6 of 6
    PASS  grid         7 of 7        PASS  coverage     3 of 3
    PASS  frozen      11 of 11       PASS  macros       7 of 7
    PASS  bench       15 of 15       PASS  lvs          7 of 7
    PASS  parasitics   3 of 3        PASS  electrical  13 of 13
    PASS  slack       36 of 36       PASS  corners     11 of 11
    PASS  rtl          6 of 6        PASS  routing      5 of 5
    PASS  power        3 of 3        PASS  gatesim     24 of 24
    PASS  exceptions   3 of 3        PASS  constrained 19 of 19
    PASS  clocks      10 of 10       PASS  sdc         20 of 20
    PASS  ir           2 of 2        PASS  mutants      2 of 2
    PASS  drc          3 of 3
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals       11 of 11
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfe_change2: 30 passed; not applicable: antenna, levels, faults, record

(two checks a line here; the log has one a line.) Figures from
``build/signoff/sfe_change2/report.json``:

- frozen: ports, pins, pin order, outline, placement, base layers, clock
  tree and the layers M8, M9, V7, V8 against release 2.0's final database,
  0 changes each.
- goals: ``cells_added``, ``cells_removed``, ``cells_moved``,
  ``cells_resized`` 0 (at most 0); ``nets_rerouted`` 181 (at most 220);
  ``power_mw`` 120.46 (at most 125.4); bench 3.889 cells a cycle, slot 381,
  last feature word 179; die 36,058 um2.
- setup +8.2 ps (func SS); shift SS +34.0, TT +124.9, FF +171.9. Hold
  +4.6 ps (FF, both modes), SS +17.6, TT +11.5. 86,719 timed endpoints.
- clock-pin slew 58.8 ps at TT (``spare_c43_dff0/CLK``, at most 60); worst
  slew 308.8 ps at SS (``place5604/A``, at most 320); worst load 17.0 fF at
  SS, 18.75 fF at FF (at most 23.04).
- IR VDD 1.835%, VSS 2.054%; power 120.46 mW (91.10 register files, 8.82
  clock, 2.39 leakage).
- 0 router violations, no open or short, 652,682 um of wire, 1,061,995
  vias; DRC deck clean on 80 of 400 windows (40,047 markers in the 15 rules
  that stock blocks break too); LVS by tracing, 0 opens of 104,057 nets.
- coverage 99.6% lines, 97.7% branches; mutants 30 of 30 and 20 of 20;
  gate-level simulation 24 of 24 runs (12 bench runs, ``test=zero_suppress``
  among them, on the synthesized and on the final netlist).

Every figure equals that of the development build of change 2 (the
``sfe_change2`` rows committed before this run) but ``timed_endpoints``
(69,858 to 86,719).

Project checks and views on the 2.1 layout
------------------------------------------

``scripts/signoff.sh``: 13 passed, 0 failed. Clock report: insertion at
most 341.1 ps (SS), skew 71.2 ps SS, 62.2 TT, 60.2 FF; register-file lead
19.9 to 31.9 ps at SS, least hold lead 4.0 ps at FF (bank 7 macro b,
bound +2.5). SLVT 17.9% (18,648 of 104,208). Floorplan 14 of 14. Scan
shift passes on 16 chains of 1,044 to 1,045 flops. Four-state reset
passes. Update latency 8 cycles for every bank on the RTL and on the final
netlist. ``scan_en`` timing at SS and FF: every load timed, hold at least
+8.02 ps (FF) and +32.62 ps (SS), setup at least +4,405.98 ps (SS)
([Scan enable timing](scan_en_timing.rst)). Hold buffers 1,655 (400 scan,
none at a register file, 169 port, 1,086 functional). Spare census 9 of 9,
the 39 used spares connected as assigned, farthest row point 17.16 um.
Clock pulses 32 of 32 pins equal to their enabled cycles.

``make views VIEWS_BUILD=build/change2``: ``check_views: PASS, 16
checks``. Each ``sfe_shift_<corner>.sdc`` sets no case analysis and gives
SE free on all 147 clock gates (``views: wrote sfe_shift_slow.sdc, SE free
on all 147 clock gates``); shift at SS from the written file: setup
49.31 ps, hold 15.94 ps. Late and early Liberty models within 0.36 ps of
flat timing at every port.

ECO figures
-----------

Masks (``build/change2/reports/masks.txt``, XOR of release 2.0's and 2.1's
GDS per layer): 13 of 40 layers change, M1 to M7 and V1 to V6. The changed
nets' worst slew is 289.9 ps at ``place5484/A`` (the stage fails above
308 ps). 5,771 untouched nets moved by more than 1 ps (4,100 share a
combinational path with a changed net, 67 clock nets through the paths
they clock, 1,604 with no path through a changed net); the least setup
slack among them is 12.6 ps, on the lane decode nets that the ECO taps
(55.1 ps in release 2.0).

Release
-------

``signoff run signoff/sfe_change2.toml --release -j 8 --out
build/signoff/sfe_change2_release`` ran on the same build after ``git
pull`` to commit 135a226 (which adds only the run's rows of
runs/signoff.csv), signoff/pending empty, 19:40 to 20:04 UTC. Its last
line::

    SIGNOFF PASS sfe_change2: 31 passed; not applicable: antenna, levels, faults

The 31st check is ``record``: 18 of 18 figures equal to the rows of
runs/signoff.csv.
