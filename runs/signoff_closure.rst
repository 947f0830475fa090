Closure layout and its sign-off
===============================

How it was built
----------------

The layout was built by ``make signoff THREADS=8`` in a clean clone of commit
d321875, with ``build/`` linked to an empty folder under /var/cache. That run
went through every stage to GDS. Its ECO stage stopped the incremental
detailed route at DRT-1231 and its same-session fallback left 370 router
violations (runs/eco_routing.rst), so the run was stopped in the sign-off.
Commit 8cd6bbd changed ``flow/eco.tcl`` alone. The clone was moved to it and
``make signoff THREADS=8`` ran again in the same build: synthesis to detailed
routing were kept, since the content of their inputs had not changed, and
the ECO, the final views, the sign-off, the project's own checks and the
hand-off views ran. ``make signoff`` has therefore not yet run from a clean
checkout in one go, and its stages ran from two commits whose flow differs
only in the ECO script.

That sign-off ended ``SIGNOFF FAIL``, and only because of signoff/pending:
``slack``, ``clocks`` and ``electrical`` each failed one item of the form
``nothing fails under the pending row sfe:slack:setup/func/SS: remove the
row``. Every other item of the three passed. Commit 85d6f85 removed those
rows, and ``signoff run signoff/sfe.toml --record -j 8`` ran again on the same
layout in a second clone of that commit with its ``build/`` linked to the same
folder. Its figures are in runs/signoff.csv. The ``lock`` check compares with the lock folder kept beside the project's
checkout, which a clone under /var/cache does not have, so it was N/A in both
runs; ``signoff run --only lock`` in the project's own checkout
passed.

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
     - 416 s
     - -32.0 (reset fan-out, repaired next)
     - not loaded
     - 101,769
     - 57 balancing buffers, 51 flops moved to other leaves
   * - ``4_2_repair``
     - 246 s
     - +11.7
     - repaired (1,827 hold buffers)
     - 103,869
     - scan links between leaves 12,594 to 2,673
   * - ``5_1_grt``
     - 248 s
     - -15.1 (-7.7 before its repair)
     - -5.3
     - about 104,000
     - overflow 0
   * - ``5_2_route``
     - 2,408 s
     - -16.5 extracted
     - -12.6 extracted (54 misses)
     - about 104,000
     - 0 router violations; 71 slew misses
   * - ``5_3_eco``
     - 2,372 s
     - +17.9 estimated after repair
     - +6.0 estimated after repair
     - 104,387
     - 3 macro drivers resized, 2 clock leaves split, 404 cells new, moved
       or resized; every signal net routed again along the kept guides,
       0 router violations
   * - ``6_final``
     - 228 s
     - +19.0 extracted
     - +4.6 extracted (FF)
     - 104,387
     - 0 slew misses, no net without wires

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check group
     - result
   * - slack
     - setup +19.0 ps (func SS), +47.4 ps (shift SS); hold +4.6 ps (FF, both
       modes)
   * - clocks
     - clock-pin slew 56.2 ps at TT (60); port registers within 22.1 ps of
       the mean arrival (47.2)
   * - electrical
     - no pin over its slew or capacitance limit; worst slew 311 ps of 320
   * - routing, drc, lvs
     - 0 violations, no open or short; deck clean on 80 of 400 windows;
       LVS by tracing
   * - ir, power
     - VSS 2.80%, VDD 2.51%; 154.5 mW at TT
   * - function
     - bench, coverage (99.6% lines, 97.5% branches), mutants (30 of 30,
       20 of 20), gate-level simulation 20 of 20, equivalence

The verdict of the rerun is given in
`Release 1.0: closure pass <closure_pass.rst>`__, as it came.

Own checks
----------

``scripts/signoff.sh`` in the same ``make signoff``: SLVT share 17.1%
passes, floorplan 14 of 14 passes, scan shift through 16 chains passes,
four-state reset passes, update latency 8 cycles passes on the RTL and on the
final netlist, the hold-buffer census passes (2,323 buffers), and the clock
report fails with two misses (runs/clock_final.txt)::

    corner     flop min   flop max  flop skew    all min    all max   all skew
    slow          255.1      336.9       81.9      250.2      336.9       86.7
    typical       195.3      264.3       69.0      190.9      264.3       73.4
    fast          165.6      226.3       60.7      160.0      226.3       66.2

    clock_report: gen_bank[4].u_bank.u_regfile_a.u_macro: hold lead -1.5 ps at fast, under 2.0
    clock_report: skew 86.7 ps at slow

The earliest flop is the reset synchronizer's first stage, at 255.1 ps on a
trunk net of the register tree (``clknet_2_0_0_clk_regs``), 19.8 ps ahead of
the next flop. The balancing step moves sinks of small leaves only, and this
flop hangs on a net that also drives buffers. The earliest clock pins are
those of bank 2's macro b (250.2 ps, a lead of 42.7 ps at SS), whose driver
is already the slowest option. Bank 4's macro a has a mean lead of 33.5 ps at
SS that shrinks to 16.6 ps at FF, and the ECO trims drivers by the mean lead
at SS only. Sign-off's hold at every register-file input passes at FF.

Next steps for these two: hang the synchronizer's flops on a leaf of the free
tree at the tree stage, add slower driver options for the register files, and
judge the ECO's driver trim by the hold lead at FF.
