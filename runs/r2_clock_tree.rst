Release 2.0 clock tree: register-file branches through the gates
================================================================

In release 2.0 each register-file clock pin is driven by its own clock gate
(``u_gate_read``, ``u_gate_write``), and each macro's two gates are fed by one
driver hung on a tap of the register tree, chosen so that the macro's pins
arrive 29.5 ps ahead of the bank registers that feed it at the slow corner
(Danville-SFE specification, Clocking). The tree stage started as release
1.x's script with the gates in place of the pins. Every tree below was built
on the same placement (build/r2/3_3_place.odb), and leads are read from the
stage's own report (``4_1_cts.macros.rpt``) on placement parasitics at the
slow corner.

First tree: ICGx5 gates, 1.x's tap choice
-----------------------------------------

The gates were ``ICGx5_ASAP7_75t_SL``, and the drivers were chosen among 1.x's
eight options on taps within 40 um, else 80 um. Leads came out from 4.8 to
39.3 ps, and ``scripts/clock_report.tcl`` failed on the hold lead at the fast
corner at seven macros, down to -12.0 ps (runs/r2_spares_trial.rst). The
stage rebuilt 12 to 16 of the 16 drivers in every one of its nine passes.

The trace of the passes showed three causes:

- Taps up to 80 um away. Several drivers hung on one net far from it, and
  each driver's wire and input moved the others' arrival, by up to 60 ps
  between passes.
- No option fitted. ``ICGx5`` adds about 42 ps at the slow corner, so a
  one-stage branch took 67 to 80 ps and a two-stage one about 91 ps. The tree
  nets near the bank channels arrive at 215 to 225 ps, and the targets lie at
  275 to 295 ps, so many targets fell between the two, and the stage kept
  choosing.
- Each rebuilt driver was placed anew and moved by legalization, which
  changed its delay again.

Excluding the flop leaves from the taps alone brought the leads to 13.7 to
36.0 ps, with the same churn.

Tree of the first full run
--------------------------

The stage now:

- makes the register-file gates ``ICGx8DC_ASAP7_75t_SL``, 28 ps at the slow
  corner into the pin and about 25 ps of slew at the typical one;
- takes taps within 30 um of the pins, else 45 um, and keeps a driver's
  present tap unless another gains over 8 ps;
- adds LVT and RVT one-stage drivers between the one- and two-stage SLVT
  branches, as the ECO's driver swaps do;
- keeps each branch's own difference from the drivers' mean delay when it
  chooses again;
- changes a driver in place (its master, its input's tap and the ``BUFx2``
  ahead of it) instead of building it again.

The stage then converged: 13, 9, 7 and 4 drivers changed in the four passes
before legalization, and 2 in each of the last three.

.. list-table::
   :header-rows: 1

   * - tree
     - lead at SS, least to most
     - drivers changed in the last pass
   * - first tree
     - 4.8 to 39.3 ps
     - 15 of 16
   * - leaves left out of the taps
     - 13.7 to 36.0 ps
     - 12
   * - first full run
     - 17.9 ps at bank 7's macro b, 27.1 to 34.3 ps at the others
     - 2

``scripts/clock_report.tcl`` on this tree (build/r2/4_1_cts.odb, placement
parasitics)::

    corner     flop min   flop max  flop skew    all min    all max   all skew
    slow          288.9      335.7       46.8      274.0      335.7       61.6
    typical       217.3      257.4       40.1      209.2      257.4       48.2
    fast          180.5      217.7       37.2      175.2      217.7       42.5
    clock_report: gen_bank[7].u_bank.u_regfile_b.u_macro: hold lead -7.9 ps at fast, under 2.0
    clock_report: FAILED: 8 misses

Insertion (335.7 ps) and skew (61.6 ps over every flop and macro pin) are
within 350 ps and 80 ps. Eight macros miss the 2 ps hold lead at the fast
corner, by 0.4 to 9.9 ps; the hold lead is counted from the earliest register
that feeds the macro, while the tree aims the mean. As in release 1.x, the
first ECO round chooses each driver again on the routed wires with a hold
lead of at least 8 ps at the fast corner, and the clock report is judged on
the final layout.
