Release 2.0: first full run
===========================

The first run of release 2.0 from synthesis to GDS was made by ``make r2
THREADS=8`` in ``build/r2`` of the working checkout. It was not a clean run:
the stages up to placement were kept from the earlier runs that built the
trial trees (runs/r2_clock_tree.rst), and the clock tree and every later
stage ran anew with the clock-tree script of commit ebd03fc. The input digest
of every stage, floorplan to the second ECO round, equals that of the
committed files. The final layout was then judged by parts of sign-off and by
every one of the project's checks, run side by side rather than through
``make signoff``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - clock tree
     - 402
     - register-file leads 17.9 to 34.3 ps at SS on placement parasitics
   * - repair after the tree
     - 214
     - 1,388 hold buffers (release 1.0: 1,558)
   * - global route
     - 234
     - setup +1.1 ps, hold -8.0 ps before the route stage's repair, no overflow
   * - detailed route
     - 2,361
     - 0 violations
   * - first ECO round
     - 3,264
     - 13 register-file drivers changed, 5 leaves and 73 flops delayed,
       1 clock leaf split; setup +10.5 ps, hold +6.0 ps on estimates
   * - second ECO round
     - 3,135
     - setup -7.7 to +6.1 ps, hold +6.0 ps on estimates
   * - final
     - 324
     - setup +9.1 ps, hold +4.4 ps, no slew miss, every signal net wired

The first round's driver choice, on the routed wires, in its own lines::

    eco: gen_bank[7].u_bank.u_regfile_b.u_macro driver BUFx12f_ASAP7_75t_SL, lead 19.8 ps at slow, hold lead 5.5 ps at fast, pins from 292.4 ps, slew 28.5 ps
    eco: driver to BUFx10_ASAP7_75t_R (BUFx2 ahead removed), lead 28.4 ps at slow, hold lead 14.5 ps at fast, pins from 283.8 ps, slew 28.8 ps, predicted
    eco: 5 leaves and 73 flops delayed, 13 register-file clock drivers changed, 1 BUFx2 added ahead of them, 1 removed

Sign-off
--------

``signoff run signoff/sfe_r2.toml --only timing,frozen,power,placement,goals
-j 8`` on the final layout::

    PASS  placement    4 of 4 items passed, 70 s
    PASS  frozen       4 of 4 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 489 s
    PASS  electrical   13 of 13 items passed, 489 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  corners      11 of 11 items passed, 494 s
    PASS  power        3 of 3 items passed, 571 s
    PASS  exceptions   3 of 3 items passed, 882 s
    PASS  constrained  19 of 19 items passed, 883 s
    PASS  clocks       10 of 10 items passed, 883 s
    PASS  sdc          20 of 20 items passed, 883 s
    ERROR goals        3 of 6 items passed, 0 s
    figures: die_area_um2=36058 core_area_um2=33082 cell_area_um2=15128 power_mw=120.44 period_ns=0.943 setup_slack_ns=0.009115 hold_slack_ns=0.004391 timed_endpoints=69854 exceptions=3 excepted_endpoints=4 max_delays_ns=0.4

The goals check erred only on the three bench figures, which a run without
the bench does not measure; ``die_area_um2`` and ``power_mw`` passed. The
frozen check held the ports, pins, pin order and outline to release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0, first run
   * - setup, func SS
     - +9.1 ps
     - +9.1 ps
   * - hold, FF
     - +4.1 ps
     - +4.4 ps
   * - clock-pin slew at TT
     - 53.3 ps
     - 52.2 ps
   * - port registers from the mean arrival, SS
     - 12.2 ps
     - 16.7 ps
   * - placed cells, cell area
     - 104,287, 15,096 um2
     - 104,205, 15,128 um2
   * - workload power at TT
     - 154.7 mW
     - 120.4 mW (goal at most 125.4)
   * - of it register files
     - 125.7 mW
     - 91.1 mW
   * - clock tree
     - 8.6 mW
     - 8.8 mW
   * - sequential and combinational cells
     - 20.4 mW
     - 20.5 mW
   * - leakage, counted within the parts above
     - 2.4 mW
     - 2.4 mW

The power came within 0.2 mW of the 120.3 mW that the enable duty of the
workload run predicted (runs/power_estimate.rst). It rests on the register
file's typical-only Liberty view and is an estimate.

The rest of sign-off then ran on the same layout (``--only design,bench,
gatesim,size,equiv,rtl,structure,crossings,macros,grid,routing,antenna,ir,
drc,lvs,rebuilt -j 8``)::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  crossings    4 of 4 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 115 s
    FAIL  grid         6 of 7 items passed, 125 s
            fail pins: 1120 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_c0_tie/VDD, spare_c0_tie/VSS, spare_c0_inv0/VDD, spare_c0_inv0/VSS, spare_c0_inv1/VDD and 1115 more
    PASS  macros       7 of 7 items passed, 137 s
    PASS  bench        14 of 14 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  rtl          6 of 6 items passed, 487 s
    PASS  routing      5 of 5 items passed, 821 s
    PASS  gatesim      22 of 22 items passed, 892 s
    ERROR ir           0 of 1 items passed, 992 s
            error run: the current of spare_c0_tie, spare_c0_inv0, spare_c0_inv1 and 557 more cannot be counted, since their supply pins are on no supply net
    PASS  drc          3 of 3 items passed, 1236 s
    SIGNOFF FAIL sfe_r2 (not signed off): 13 passed; failed: grid, ir; ...

The bench passed on the 2.0 design (3.889 cells a cycle, slot 381 cycles),
gate-level simulation passed 22 of 22 runs, the final netlist proved equal to
the synthesized netlist (``equiv``) and to the RTL (``rtl``), routing had no
violation, open or short (650,326 um of wire), and the DRC deck passed on its
80 windows (39,822 markers in the 15 rules that stock blocks break too).

The 1,120 supply pins are the VDD and VSS pins of the 560 spare cells other
than the flip-flops. The spares stage set dont_touch on those cells before
its ``global_connect``, which leaves a dont_touch cell alone, so their supply
pins were never connected in the database; the rails run under them, so the
traced LVS did not see it. ``flow/r2/spares.tcl`` now connects the supplies
first and sets dont_touch after. Run on the same taps database, the stage
left no spare supply pin unconnected. The spare census now checks every
spare's supply pins: it fails on this run's layout (``FAIL supply: 1120
misses``) and passes on the rebuilt spares stage. The fix changes the spares
stage, so every later stage runs again in the next run; this layout is not a
candidate for release.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - passed: insertion 341.9 ps at SS, skew 72.3 ps over every flop and
       macro pin (63.1 ps at TT, 61.1 ps at FF); register-file lead 26.5 to 31.9 ps at SS,
       20.0 ps at bank 7's macro b; hold lead 4.8 to 18.8 ps at FF against
       +2.5
   * - SLVT share
     - 17.9% (18,647 of 104,205)
   * - floorplan and scan targets
     - 14 of 14
   * - scan shift
     - passed, 16,714 flip-flops on 16 chains, 112 spares and the
       synchronizer off them
   * - spare census
     - 7 of 7 as the census then stood: 56 clusters complete and FIRM,
       every input tied, no output loaded, none on a chain, every spare
       flip-flop clocked from ``clk``, farthest row point 17.16 um from a
       spare; the supply check added after sign-off's grid failure fails
       on this layout
   * - hand-off views
     - 16 of 16 read-back checks; Liberty models within 0.46 ps of flat
       timing at SS, TT and FF
   * - hold-buffer census
     - 1,656 hold buffers, none on a register-file input (release 1.1:
       2,323)
   * - update latency on the final netlist
     - every bank writes 8 cycles after the port, within 10

Bank 7's macro b kept the lowest lead: the first ECO round predicted 28.4 ps
after dropping the ``BUFx2`` ahead of its driver, and the route of the new
connection left it at 20.0 ps. Its hold lead at FF (4.8 ps) is within the
bound, so no check fails on it.
