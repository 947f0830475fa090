Release 2.0: release run
========================

How the build was made
----------------------

Release 2.0 is the build of one ``make signoff THREADS=8`` in a clean clone
of commit 9f13b50 beside the project's checkout, ``build/`` linked to an
empty folder under /var/cache, from 18:51:09 to 22:15:47 UTC on 2026-12-28
(3 h 25 min). The run log is ``/var/cache/r2_clean_signoff.log`` on the
build machine. Commit 9f13b50 changes no file that a stage reads since commit
ff861d2, which added the slew stage; the commits after 9f13b50 change
records only.

The run built release 2.0 from synthesis to GDS, then ran the feed points,
``signoff run signoff/sfe_r2.toml --record -j 8``, the project's checks
(``scripts/signoff.sh``) and ``make views`` of release 2.0. Stage times from
the run log (for the first 29 minutes, synthesis to global route, a second
8-thread flow run in another folder shared the machine's 15 cores):

.. list-table::
   :header-rows: 1

   * - stage
     - s
     - stage
     - s
   * - synthesis
     - 104
     - clock tree repair
     - 215
   * - floorplan, power grid, taps, scan
     - 85
     - global route
     - 188
   * - global placement
     - 754
     - detailed route
     - 1,902
   * - chains, placement
     - 94
     - first ECO round
     - 2,462
   * - clock tree
     - 303
     - second ECO round
     - 2,297
   * - slew stage
     - 1,439
     - final stage
     - 206

``signoff run signoff/sfe_r2.toml --release -j 8 --out
build/signoff/sfe_r2_release`` then ran on the same build, signoff/pending
empty, 22:20 to 22:39 UTC (Release below).

Every stage database of this run, the 15 from ``2_1_floorplan`` to
``6_final``, and the final netlist and DEF are byte-identical to those of
the earlier release 2.0 build (Earlier build below); the synthesized
netlists differ only in the source paths of their attributes, and the two
GDS files only in their header dates (``LayoutDiff`` of the klayout module:
identical). The sign-off figures of the two ``--record`` runs are equal
except the RTL simulation's run time, and the rows that this run wrote to
runs/signoff.csv equal those committed. The project checks' reports and
the views' reports are byte-equal, and the project checks' and views' log
lines are equal except for run times and folder names.

Sign-off with ``--record``
--------------------------

``build/signoff_logs/sfe_r2/signoff.log``, check lines and verdict::

    PASS  rebuilt      1 of 1     PASS  lock         3 of 3
    PASS  size         2 of 2     PASS  placement    4 of 4
    PASS  structure    6 of 6     PASS  design      14 of 14
    PASS  equiv        6 of 6     PASS  frozen       4 of 4
    PASS  coverage     3 of 3     PASS  crossings    4 of 4
    PASS  grid         7 of 7     PASS  lvs          7 of 7
    PASS  macros       7 of 7     PASS  bench       14 of 14
    PASS  rtl          6 of 6     PASS  parasitics   3 of 3
    PASS  electrical  13 of 13    PASS  slack       36 of 36
    PASS  corners     11 of 11    PASS  power        3 of 3
    PASS  exceptions   3 of 3     PASS  constrained 19 of 19
    PASS  clocks      10 of 10    PASS  sdc         20 of 20
    PASS  routing      5 of 5     PASS  gatesim     22 of 22
    PASS  ir           2 of 2     PASS  drc          3 of 3
    PASS  mutants      2 of 2     PASS  goals        6 of 6
    N/A   antenna, levels, faults, record
    SIGNOFF PASS sfe_r2: 30 passed; not applicable: antenna, levels, faults, record

The run wrote the 16 ``sfe_r2`` rows of runs/signoff.csv, equal to those
committed.

.. list-table:: From ``build/signoff/sfe_r2/report.json``
   :header-rows: 1

   * - check or figure
     - result
   * - setup, func SS; shift SS, TT, FF
     - +8.1 ps (``gen_pair[3].u_slice.out_row_address[0]`` to
       ``u_readout.threshold_first[7]``); +33.5, +124.7, +171.5 ps
   * - hold, FF (both modes); SS, TT
     - +4.6 ps; +17.2, +11.5 ps
   * - slew, capacitance
     - 0 pins over; worst slew 311.0 ps at SS (``place5604/A``, on
       ``gen_bank[0].u_queue.lane_word[268]``, a net the slew stage left
       alone), 278.9 ps at TT, 285.6 ps at FF; worst load 17.0 fF at SS,
       18.7 fF at FF, of 23.0
   * - clock-pin slew at TT; port registers from the mean arrival
     - 52.0 ps; 16.1 ps at SS
   * - frozen ports, pins, pin order, outline against release 1.0
     - 0 changes each
   * - power, workload run at TT
     - 120.45 mW (goal at most 125.4): register files 91.1, clock 8.8,
       sequential 9.1, combinational 11.4 mW; leakage 2.4 mW within these
   * - IR drop
     - VDD 1.84%, VSS 2.05% (at most 3%)
   * - routing, DRC, LVS
     - 0 violations, 0 of 104,016 signal nets open, no short, 650,623 um;
       DRC deck on 80 of 400 windows with 39,946 markers only in the 15
       rules that stock blocks break too; LVS by tracing
   * - placement, size
     - 104,208 placed cells, 15,128 um2, 59.8% of the core; 93,956 logic
       cells
   * - bench, gate-level simulation, equivalence, RTL
     - 11 of 11 runs (3.889 cells a cycle, slot 381, last word 164 to 179);
       22 of 22; final netlist equal to the synthesized netlist and to the
       2.0 RTL
   * - coverage, mutants
     - 99.6% lines, 97.6% branches; 30 of 30 and 20 of 20

Power against release 1.1
-------------------------

Power of the workload run at TT, from sign-off's ``power`` check. The
figures are estimates, because the register file's Liberty view is
typical-only. Release 1.1's column comes from the release 1.1 run of commit
da6759f (`Release 1.1 run: one clean make signoff of release 1.0 and change 1
<signoff_release_1_1.rst>`__).

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (run of da6759f)
     - release 2.0 (run of 9f13b50)
   * - register files (their clock pins, other pins, leakage, and 2 mW each
       for the IR analysis)
     - 125.7 mW
     - 91.1 mW
   * - clock tree
     - 8.6 mW
     - 8.8 mW
   * - sequential cells
     - 8.9 mW
     - 9.1 mW
   * - combinational cells
     - 11.5 mW
     - 11.4 mW
   * - total
     - 154.7 mW
     - 120.5 mW (goal at most 125.4)
   * - of which leakage
     - 2.4 mW
     - 2.4 mW

Nearly all of the fall from 154.7 to 120.5 mW is in the register files'
clocks, which release 2.0 gates per macro clock pin.

Project checks and views
------------------------

``scripts/signoff.sh``: ``10 passed, 0 failed`` (the sign-off run, clock
report, SLVT share, floorplan, scan shift, four-state reset, update latency
on the RTL and on the final netlist, hold-buffer census, spare census).

- Clock report: insertion 341.1 ps at SS; skew over every clock pin 71.2 ps
  at SS, 62.3 at TT, 60.2 at FF (flops alone 54.6, 47.0, 44.8); register-file
  lead 19.9 to 31.9 ps at SS; least hold lead 1.9 ps at SS, 2.4 ps at TT and
  4.0 ps at FF, all bank 7 macro b, against -50, -16.5 and +2.5 ps.
- SLVT 17.9% (18,648 of 104,208 cells).
- Floorplan 14 of 14; starting utilization 52.0%.
- Scan shift through 16 chains, 16,714 flops, 1,044 to 1,045 long.
- Update latency 8 cycles for every bank, RTL and final netlist.
- Hold buffers 1,655 (1.6%): 400 scan, 169 port, 1,086 functional, none at a
  register-file input.
- Spare census 8 of 8: 56 clusters, 672 cells, every supply pin connected,
  no loaded output, 112 flip-flops off the chains and clocked from ``clk``,
  farthest row point 17.16 um from a spare.
- Views (``build/signoff_logs/views_r2.log``): ``check_views: PASS, 16
  checks``, every endpoint timed in both modes, late and early models within
  0.46 ps of flat timing at SS and FF and 0.45 ps at TT.

Release
-------

``build/signoff/sfe_r2_release`` of the same build, verdict::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfe_r2: 31 passed; not applicable: antenna, levels, faults

The release run's figures equal the recorded run's.

Layout: runs/sfe_r2_final.png (the flow's picture of ``6_final``, scaled
down; the layout is byte-identical to that of the earlier build, from which
the picture was made).

Earlier build
-------------

Before this run, release 2.0 was signed off on a build made by two
``make signoff THREADS=8`` runs in one folder of a clean clone
(``/var/cache/sfe-build`` on the build machine): the clean run of commit
4c95628 from an empty folder, 08:26 to 11:49 UTC on 2026-12-28, built every
stage through the second ECO round and failed sign-off on one net's slew
(runs/r2_clean_run.rst); at commit ff861d2 the second run kept those stages,
whose inputs' contents were unchanged, and ran the new slew stage (1,404 s),
the final stage (200 s), sign-off with ``--record`` (``SIGNOFF PASS``, 30
checks), the project's checks (10 of 10) and the views (16 of 16), and
``--release`` on that build gave ``SIGNOFF PASS`` (31 checks). Its layout
and figures are those of the run above.
